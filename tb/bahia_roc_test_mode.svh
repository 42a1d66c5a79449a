// Phases in test mode, added by runs at their end

localparam realtime TESTER_PERIOD = 40.0;
localparam int SCAN_PATTERN = 2600;
localparam int CAPTURE_TRIGGERS = 16;
localparam int CAPTURE_CYCLES = 1600;
localparam int FLOOD_EXTRA = 3;

// Links whose bit 0 is the scan input of chains 0 to 3
localparam int SCAN_LINKS[4] = '{0, 1, 3, 4};

realtime functional_period;

//----------------------------------------------------------------------
// Entry, exit and SPI in test mode
//----------------------------------------------------------------------

// The bench's bunch and link clocks stop, so that their monitors and drivers leave the pads to the
// phase. test_mode rises inside rst_n, and clk_core then runs at the given period.
task automatic test_mode_enter(input realtime period);
  model.link_checking = 0;
  scan_test = 1;
  bunch_running = 0;
  link_running = 0;
  wait_ns(2 * BUNCH_PERIOD);
  trigger = 0;
  bcr = 0;
  for (int column = 0; column < COLUMNS; column++) begin
    hit_data[column] = 0;
    hit_frame[column] = 0;
  end
  functional_period = core_period;
  fork
    pulse_rst(100.0);
    begin
      #(20.0);
      test_mode = 1;
      core_period = period;
    end
  join
  repeat (4)
    @(negedge clk_core);
endtask

// test_mode falls inside rst_n, and the next event must come out complete
task automatic test_mode_leave(input string context_text);
  int serial;

  scan_en = 0;
  spi_cs_n = 1;
  spi_mosi = 0;
  for (int column = 0; column < COLUMNS; column++) begin
    hit_data[column] = 0;
    hit_frame[column] = 0;
  end
  bunch_running = 1;
  link_running = 1;
  fork
    pulse_rst(100.0);
    begin
      #(20.0);
      test_mode = 0;
      core_period = functional_period;
    end
  join
  scan_test = 0;
  wait_ready();
  model.link_checking = 1;
  first_access_event(1, serial);
  drain(20000.0, context_text);
  check_complete(serial, {"first event after ", context_text});
endtask

// SPI transfer with clk_core in place of spi_sclk
task automatic tester_spi(input bit read, input int address, input bit [15:0] data, output bit [15:0] result);
  bit [31:0] command = {read, 7'(address), 8'h00, data};
  result = 0;
  @(negedge clk_core);
  spi_cs_n = 0;
  for (int index = 0; index < 32; index++) begin
    spi_mosi = command[31 - index];
    @(posedge clk_core);
    if (index >= 16)
      result[31 - index] = spi_miso;
    @(negedge clk_core);
  end
  spi_cs_n = 1;
  spi_mosi = 0;
  repeat (8)
    @(negedge clk_core);
endtask

//----------------------------------------------------------------------
// Scan outputs
//----------------------------------------------------------------------

// Case scan_outputs: in test mode link_data[3:0] carry the ends of the four scan chains, never the
// functional byte. The layout flow stitches the chains, so the RTL and the synthesized netlist tie the
// ends low, while a layout netlist shifts each chain's input out one chain length later. The shift
// flushes zeros and then a pattern, and each bit must either stay low or repeat its chain's input at
// one fixed delay. In the capture that follows, sixteen triggers time out into frames whose first
// bytes carry tags 0 to 15, so every bit of the functional byte's low nibble is set at times, and a
// bit that stayed low in the shift must stay low through them.
function automatic bit [31:0] next_scan_pattern(bit [31:0] value);
  value ^= value << 13;
  value ^= value >> 17;
  value ^= value << 5;
  return value;
endfunction

task automatic scan_outputs();
  bit [31:0] pattern = 32'h1D872B41;
  bit [3:0] scan_in[];
  bit [3:0] scan_out[];
  bit [3:0] stitched = 0;
  int delay[4];
  int cycles;
  int first_in;
  int first_out;
  int frame_bytes = 0;
  int capture_errors = 0;
  string summary = "";

  test_mode_enter(TESTER_PERIOD);

  // Shift
  // spi_cs_n stays low, since it resets the SPI shift registers, which sit on chain 0.
  spi_cs_n = 0;
  scan_en = 1;
  cycles = SCAN_FLUSH + SCAN_PATTERN;
  scan_in = new[cycles];
  scan_out = new[cycles];
  for (int cycle = 0; cycle < cycles; cycle++) begin
    scan_in[cycle] = 0;
    if (cycle >= SCAN_FLUSH) begin
      pattern = next_scan_pattern(pattern);
      scan_in[cycle] = pattern[3:0];
    end
    foreach (SCAN_LINKS[chain])
      hit_data[SCAN_LINKS[chain]][0] = scan_in[cycle][chain];
    @(posedge clk_core);
    @(negedge clk_core);
    scan_out[cycle] = link_data[3:0];
  end
  scan_en = 0;
  spi_cs_n = 1;

  // Chain ends
  foreach (SCAN_LINKS[chain]) begin
    first_in = -1;
    first_out = -1;
    for (int cycle = SCAN_FLUSH; cycle < cycles; cycle++) begin
      if (first_in < 0 && scan_in[cycle][chain])
        first_in = cycle;
      if (first_out < 0 && scan_out[cycle][chain] !== 1'b0)
        first_out = cycle;
    end
    if (first_out < 0)
      continue;
    stitched[chain] = 1;
    delay[chain] = first_out - first_in;
    if (first_in < 0 || delay[chain] < 0 || delay[chain] >= SCAN_FLUSH) begin
      fail_now($sformatf("scan outputs: link_data[%0d] rose %0d shift cycles after chain %0d's input", chain,
                         first_out - first_in, chain));
      continue;
    end
    for (int cycle = SCAN_FLUSH; cycle < cycles; cycle++)
      if (scan_out[cycle][chain] !== scan_in[cycle - delay[chain]][chain]) begin
        fail_now($sformatf("scan outputs: link_data[%0d] is %b in shift cycle %0d, not chain %0d's input of %0d cycles before",
                           chain, scan_out[cycle][chain], cycle, chain, delay[chain]));
        break;
      end
  end

  // Capture from reset
  for (int column = 0; column < COLUMNS; column++)
    hit_data[column] = 0;
  rst_n = 0;
  wait_ns(2 * TESTER_PERIOD);
  rst_n = 1;
  repeat (8)
    @(negedge clk_core);
  repeat (CAPTURE_TRIGGERS) begin
    trigger = 1;
    @(negedge clk_core);
    trigger = 0;
    repeat (3)
      @(negedge clk_core);
  end
  for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
    @(negedge clk_core);
    frame_bytes += link_frame === 1'b1;
    if ((link_data[3:0] & ~stitched) !== 4'b0000) begin
      if (capture_errors == 0)
        fail_now($sformatf("scan outputs: link_data[3:0] is %b in capture with link_frame %b, so it carries the functional byte",
                           link_data[3:0], link_frame));
      capture_errors++;
    end
  end
  if (frame_bytes != 8 * CAPTURE_TRIGGERS)
    fail_now($sformatf("scan outputs: %0d frame bytes in capture, expected %0d from %0d timed-out events", frame_bytes,
                       8 * CAPTURE_TRIGGERS, CAPTURE_TRIGGERS));
  foreach (SCAN_LINKS[chain])
    summary = {summary, stitched[chain] ? $sformatf(" %0d", delay[chain]) : " low"};
  $display("bench: case scan_outputs: shift delay by chain%s, %0d frame bytes in capture, unstitched ends low in %0d of %0d cycles",
           summary, frame_bytes, CAPTURE_CYCLES - capture_errors, CAPTURE_CYCLES);

  test_mode_leave("scan outputs");
endtask

//----------------------------------------------------------------------
// Saturated counters
//----------------------------------------------------------------------

// Case dropped_hits_saturate: counters stop at 16'hFFFF. DROPPED_HITS gets there after 65,535 dropped
// hits, which take 13.1 ms of hit link at 40 MHz, far past the bench's time limit, and the bench does
// not reach inside the chip to preload a counter. In test mode the receivers run from clk_core, 2.9
// times faster, so each link sends one event of 127 stored and 65,535 dropped hits there. Every
// column's DROPPED_HITS must then read 16'hFFFF and still read it after each of three more dropped
// hits, so that a saturation value with any bit low shows, and then clear on a write.
task automatic flood_hits(input int words, input bit [7:0] tag);
  for (int word = 0; word < words; word++)
    for (int nibble = 7; nibble >= 0; nibble--) begin
      for (int column = 0; column < COLUMNS; column++) begin
        hit_data[column] = 4'({tag, 3'(column), 21'(word)} >> (4 * nibble));
        hit_frame[column] = nibble == 7;
      end
      @(negedge clk_core);
    end
  for (int column = 0; column < COLUMNS; column++) begin
    hit_data[column] = 0;
    hit_frame[column] = 0;
  end
  repeat (8)
    @(negedge clk_core);
endtask

task automatic check_dropped(input bit [15:0] expected_value, input string context_text);
  bit [15:0] value;
  for (int column = 0; column < COLUMNS; column++) begin
    tester_spi(1, REG_DROPPED_HITS + column, 0, value);
    if (value !== expected_value)
      fail_now($sformatf("%s: DROPPED_HITS %0d reads %04h, expected %04h (interface specification, Registers: counters saturate at 16'hFFFF and a write clears them)",
                         context_text, column, value, expected_value));
  end
endtask

task automatic dropped_hits_saturate();
  bit [15:0] ignored;
  int errors_before = bench_errors;

  test_mode_enter(core_period);
  flood_hits(HIT_LIMIT + 16'hFFFF, 8'h5A);
  check_dropped(16'hFFFF, "65,535 dropped hits");
  for (int extra = 1; extra <= FLOOD_EXTRA; extra++) begin
    flood_hits(1, 8'h5A);
    check_dropped(16'hFFFF, $sformatf("dropped hit %0d past 65,535", extra));
  end
  for (int column = 0; column < COLUMNS; column++)
    tester_spi(0, REG_DROPPED_HITS + column, 16'h1234, ignored);
  check_dropped(16'h0000, "write to a saturated DROPPED_HITS");
  $display("bench: case dropped_hits_saturate: %0d hits of one event on every link in test mode, %0d errors",
           HIT_LIMIT + 16'hFFFF + FLOOD_EXTRA, bench_errors - errors_before);

  test_mode_leave("dropped hits saturated");
endtask
