// Runs of the chip-level testbench, included in bahia_roc_tb

// Sustained workload: 1 MHz triggers, 15 hits per event over the six columns
task automatic run_workload();
  bit [15:0] peak;
  int first_serial;
  int last_serial_in_window;
  longint frame_cycles_start;
  longint link_cycles_start;
  realtime window_start;
  realtime window_end;
  real rate_khz;
  real load_pct;
  bit complete = 1;

  startup();
  check_register(REG_CHIP_ID, "workload");
  event_hits_min = 15;
  event_hits_max = 15;
  gap_max = 1;
  trigger_period = 40;

  // warm-up, then a steady-state window of 100 triggers
  wait_ns(20000.0);
  spi_write(REG_PEAK_OCCUPANCY, 0);
  first_serial = model.triggers.size();
  window_start = $realtime;
  frame_cycles_start = model.frame_cycles;
  link_cycles_start = model.link_cycles;
  busy_must_stay_low = 1;
  wait_ns(100000.0);
  busy_must_stay_low = 0;
  window_end = $realtime;
  last_serial_in_window = model.triggers.size() - 1;
  load_pct = 100.0 * (model.frame_cycles - frame_cycles_start) / (model.link_cycles - link_cycles_start);
  spi_read(REG_PEAK_OCCUPANCY, peak);
  trigger_period = 0;
  drain(100000.0, "workload");

  // every event of the window complete and in order
  for (int serial = first_serial; serial <= last_serial_in_window; serial++) begin
    trigger_info event_trigger = model.triggers[serial];
    if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits[15:6] != 0
        || event_trigger.hit_count != sent_hits[serial]) begin
      complete = 0;
      fail_now($sformatf("workload: trigger %0d delivered %0b, trailer flags %03h, %0d of %0d hits", event_trigger.number,
                         event_trigger.delivered, event_trigger.trailer_bits[15:6], event_trigger.hit_count, sent_hits[serial]));
    end
  end
  rate_khz = 1.0e6 * (last_serial_in_window - first_serial)
             / (model.triggers[last_serial_in_window].t_trig - model.triggers[first_serial].t_trig);
  if (!complete || model.errors > 0 || bench_errors > 0)
    rate_khz = 0;
  check_counters("workload");
  $display("FIGURE sustained_trigger_khz %0.1f", rate_khz);
  $display("FIGURE link_load_pct %0.1f", load_pct);
  $display("FIGURE peak_occupancy %0d", peak);
  $display("FIGURE workload_start_ns %0.0f", window_start);
  $display("FIGURE workload_end_ns %0.0f", window_end);
endtask

task automatic run_selected();
  case (test_name)
    "workload": run_workload();
    default: fail_now($sformatf("no run named %s", test_name));
  endcase
endtask
