// Reference model and scoreboard of the bahia-roc testbench
package bahia_roc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes from the interface specification
  localparam int COLUMNS = 6;
  localparam int EVENT_DEPTH = 31;
  localparam int TRIGGER_FIFO_DEPTH = 32;
  // The interface specification gives no data FIFO depth. The model takes the depth of the
  // data SRAM, and accepts drops from one word below it on.
  localparam int DATA_FIFO_WORDS = 512;
  localparam int STATUS_FIFO_RECORDS = 256;
  localparam int HIT_LIMIT = 127;
  localparam int SOFT_RESET_DELAY = 184;
  localparam int SOFT_RESET_LENGTH = 16;
  localparam realtime BUNCH_PERIOD = 25.0;
  localparam realtime LINK_PERIOD = 12.5;

  // Register map
  localparam int REG_CHIP_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_COLUMN_ENABLE = 'h02;
  localparam int REG_TIMEOUT = 'h03;
  localparam int REG_STATUS_THRESHOLD = 'h04;
  localparam int REG_TRIGGER_THRESHOLD = 'h05;
  localparam int REG_ERROR_FLAGS = 'h06;
  localparam int REG_ERROR_MASK = 'h07;
  localparam int REG_STATUS = 'h08;
  localparam int REG_OCCUPANCY = 'h09;
  localparam int REG_PEAK_OCCUPANCY = 'h0A;
  localparam int REG_TRIGGER_COUNT = 'h0B;
  localparam int REG_LOST_TRIGGERS = 'h0C;
  localparam int REG_EVENTS_SENT = 'h0D;
  localparam int REG_LATE_RECORDS = 'h0E;
  localparam int REG_ERROR_RECORDS = 'h0F;
  localparam int REG_FRAMING_ERRORS = 'h10;
  localparam int REG_DROPPED_HITS = 'h18;
  localparam int REG_TAG_ERRORS = 'h20;
  localparam int REG_SCRATCH = 'h30;

  // Error flag bits
  localparam int FLAG_FRAMING = 0;
  localparam int FLAG_HIT_DROPPED = 1;
  localparam int FLAG_TAG = 2;
  localparam int FLAG_LOST_TRIGGER = 3;
  localparam int FLAG_LATE_RECORD = 4;
  localparam int FLAG_RECORD_ERROR = 5;
  localparam int FLAG_EVENT_DROPPED = 6;
  localparam int FLAG_TIMEOUT = 7;

  // Latency bounds of the pipelines behind the pads. The interface specification
  // gives none of them, so each bound is wide, and an outcome that a record or a
  // trigger decides by arriving inside one of these windows may go either way.
  localparam realtime ALLOCATE_MAX = 300.0;     // trigger sampled to entry allocated
  localparam realtime RECORD_MAX = 400.0;       // last nibble of end-of-event word to record at the supervisor
  localparam int TIMEOUT_SLACK = 6;             // core cycles around TIMEOUT
  localparam int GEARBOX_SPAN = 112;            // link cycles from framer output to the first byte on the link
  localparam realtime FREE_LAG = 300.0;         // trailer on the link to its entry freed
  localparam realtime WRITE_EFFECT = 300.0;     // 32nd SPI edge to the register updated
  localparam realtime POINTER_SYNC = 150.0;     // a FIFO side sees the other side's pointer this late
  localparam realtime TRIGGER_VISIBLE = 150.0;  // trigger sampled to its number seen by the supervisor
  localparam realtime MARKER_MAX = 450.0;       // previous entry allocated to a lost entry allocated
  localparam int LOST_FOLLOW = 40;              // link cycles from a lost entry's drain start to its header
  localparam realtime NEVER = 1.0e15;

  // Hit word status
  localparam int HIT_SENT = 0;
  localparam int HIT_STORED = 1;
  localparam int HIT_DROPPED = 2;
  localparam int HIT_MAYBE = 3;
  localparam int HIT_REJECTED = 4;

  // Record class
  localparam int RECORD_OPEN = 0;
  localparam int RECORD_COUNTED = 1;
  localparam int RECORD_LATE = 2;
  localparam int RECORD_ERROR = 3;
  localparam int RECORD_FUTURE = 4;
  localparam int RECORD_UNCERTAIN = 5;
  localparam int RECORD_CANDIDATE = 6;

  typedef struct {
    longint low;
    longint high;
  } range_t;

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic string range_text(range_t value);
    if (value.low == value.high)
      return $sformatf("%0d", value.low);
    return $sformatf("%0d..%0d", value.low, value.high);
  endfunction

  // A counter the model can only bound: low and high values
  class tally;
    longint low = 0;
    longint high = 0;

    function void add(int low_step, int high_step);
      low = low + low_step;
      high = high + high_step;
      if (low > 16'hFFFF)
        low = 16'hFFFF;
      if (high > 16'hFFFF)
        high = 16'hFFFF;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction

    function range_t value();
      range_t result;
      result.low = low;
      result.high = high;
      return result;
    endfunction
  endclass

  class hit_info;
    bit [31:0] word;
    int column;
    int serial;
    int status;
  endclass

  class record_info;
    int column;
    bit [7:0] tag;
    int epoch;
    realtime t_start;
    realtime t_write;
    bit dropped_maybe;
    bit tag_error;
    bit forced_overflow;
    int reference = -1000000;
    int offered;
    hit_info hits[$];
    int kind;
    int number;
    realtime p_min;
    realtime p_max;
    bit counted_possible;
    bit late_possible;

    function int stored_min();
      int count = 0;
      foreach (hits[index])
        if (hits[index].status == HIT_STORED)
          count++;
      return count;
    endfunction

    function int stored_max();
      int count = 0;
      foreach (hits[index])
        if (hits[index].status == HIT_STORED || hits[index].status == HIT_MAYBE)
          count++;
      return count;
    endfunction
  endclass

  class trigger_info;
    int serial;
    int number;
    int numbering;
    realtime t_trig;
    longint bunch_edge;
    int bcid;
    bit maybe_missing;
    bit [5:0] enable;

    // observed frame
    bit delivered;
    bit skipped;
    bit lost;
    int epoch;
    int position;
    longint header_edge;
    longint trailer_edge;
    realtime header_time;
    realtime trailer_time;
    realtime end_time;
    bit [5:0] counted;
    int words[COLUMNS];
    bit [15:0] trailer_bits;
    int hit_count;

    // derived windows
    realtime alloc_min;
    realtime alloc_max;
    realtime timeout_min;
    realtime timeout_max;
    realtime drain_min;
    realtime free_min;
    realtime free_max;
  endclass

  class timeout_change;
    realtime effect_min;
    realtime effect_max;
    int value;
  endclass

  class reset_window;
    realtime start_min;
    realtime start_max;
    realtime end_max;
  endclass

  // Per-column queues live in their own object, because Verilator 5.046 pushes
  // onto a copy when an array of queues is indexed by a variable.
  class column_queues;
    record_info records[$];
    realtime read_time[$];
    int read_words[$];
    realtime done_time[$];
    hit_info seen[$];
    int last_options[$];
    int words_stored = 0;
    int words_peak = 0;
    int records_written = 0;
    int records_done = 0;

    function void clear_fifo();
      read_time.delete();
      read_words.delete();
      done_time.delete();
      words_stored = 0;
      records_written = 0;
      records_done = 0;
    endfunction

    function void add_record(record_info record);
      records.push_back(record);
    endfunction

    // Level as the write side sees it, which counts a word until its frame has left the link
    function void add_word();
      words_stored++;
      if (words_stored > words_peak)
        words_peak = words_stored;
    endfunction

    function void clear_seen();
      seen.delete();
    endfunction

    function void mark_seen_stored();
      foreach (seen[index])
        seen[index].status = HIT_STORED;
    endfunction

    function int seen_count();
      return seen.size();
    endfunction

    function int record_count();
      return records.size();
    endfunction

    function record_info record_at(int index);
      return records[index];
    endfunction

    function void add_seen(hit_info hit);
      seen.push_back(hit);
    endfunction

    function void add_option(int number);
      last_options.push_back(number);
    endfunction

    function void clear_options();
      last_options.delete();
    endfunction

    function int option_count();
      return last_options.size();
    endfunction

    function int option_at(int index);
      return last_options[index];
    endfunction

    function void schedule_read(realtime moment, int words);
      int position = read_time.size();
      while (position > 0 && read_time[position - 1] > moment)
        position--;
      read_time.insert(position, moment);
      read_words.insert(position, words);
    endfunction

    function void schedule_done(realtime moment);
      int position = done_time.size();
      while (position > 0 && done_time[position - 1] > moment)
        position--;
      done_time.insert(position, moment);
    endfunction

    // words and records that the write side sees leave by now
    function void settle(realtime now);
      while (read_time.size() > 0 && read_time[0] <= now) begin
        words_stored -= read_words[0];
        void'(read_time.pop_front());
        void'(read_words.pop_front());
      end
      while (done_time.size() > 0 && done_time[0] <= now) begin
        records_done++;
        void'(done_time.pop_front());
      end
    endfunction
  endclass

  class roc_model;
    realtime core_period;
    int errors = 0;
    int error_limit = 30;
    bit verbose = 0;

    // configuration
    bit [5:0] column_enable;
    int status_threshold;
    int trigger_threshold;
    bit [15:0] error_mask;
    bit [15:0] scratch;
    timeout_change timeouts[$];
    realtime enable_times[$];
    bit [5:0] enable_masks[$];

    // counters and flags, low and high bounds
    tally lost_triggers = new;
    tally events_sent = new;
    tally late_records = new;
    tally error_records = new;
    tally framing_errors[COLUMNS];
    tally dropped_hits[COLUMNS];
    tally tag_errors[COLUMNS];
    bit [7:0] flags_set;
    bit [7:0] flags_maybe;

    // triggers and bunch counter
    trigger_info triggers[$];
    int entry_of[longint];
    int numbering = 0;
    int trigger_count = 0;
    longint counting_from_edge = -1;
    longint bcr_edge = 0;
    bit bcid_known = 0;
    int next_frame = 0;
    trigger_info delivered_list[$];
    int epoch = 0;
    int epoch_first[int];
    realtime epoch_start_header = 0;

    // resets
    bit reset_pending = 0;
    bit soft_pending = 0;
    realtime activate_at = NEVER;
    realtime epoch_ready[int];
    realtime soft_written = 0;
    realtime ready_time = 0;
    realtime last_reset_request = 0;
    reset_window windows[$];

    // receivers
    bit rx_active[COLUMNS];
    bit rx_in_step[COLUMNS];
    bit rx_previous_frame[COLUMNS];
    int rx_nibble[COLUMNS];
    bit [31:0] rx_shift[COLUMNS];
    bit [7:0] rx_pattern[COLUMNS];
    realtime rx_word_start[COLUMNS];
    bit rx_open[COLUMNS];
    int pending_reference[COLUMNS];
    record_info rx_record[COLUMNS];
    hit_info registry[bit [31:0]];
    int hit_sequence[COLUMNS];
    column_queues lanes[COLUMNS];
    int classify_next[COLUMNS];
    int last_accepted[COLUMNS];
    bit seed_pending = 0;
    int rst_epoch = 0;
    realtime epoch_end[int];

    int records_total = 0;

    // output link
    longint link_edge = 0;
    realtime link_times[16384];
    bit [7:0] frame_bytes[$];
    longint frame_start_edge = 0;
    realtime frame_start_time = 0;
    realtime frame_last_time = 0;
    bit link_checking = 0;
    longint frame_cycles = 0;
    longint link_cycles = 0;
    int frames_complete = 0;
    int frames_truncated = 0;
    int frames_timed_out = 0;
    int frames_late = 0;
    int frames_lost = 0;
    int frames_table_full = 0;
    int frames_overflow = 0;
    int hits_delivered = 0;

    function new(realtime core_period);
      this.core_period = core_period;
      for (int column = 0; column < COLUMNS; column++) begin
        framing_errors[column] = new;
        dropped_hits[column] = new;
        tag_errors[column] = new;
        hit_sequence[column] = 0;
        lanes[column] = new;
        rx_active[column] = 0;
        rx_in_step[column] = 0;
        rx_previous_frame[column] = 0;
        rx_nibble[column] = 0;
        rx_open[column] = 0;
        classify_next[column] = 0;
        pending_reference[column] = -1000000;
        last_accepted[column] = 0;
      end
      numbering = 0;
      epoch = 0;
      link_edge = 0;
      next_frame = 0;
      power_on();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t model: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("%0t model: %s", $realtime, message);
    endfunction

    // Configuration and counters as after rst_n
    function void power_on();
      timeout_change change = new;
      column_enable = 6'h3F;
      status_threshold = 128;
      trigger_threshold = 16;
      error_mask = 16'h00FF;
      scratch = 0;
      change.effect_min = 0;
      change.effect_max = 0;
      change.value = 1150;
      timeouts.delete();
      timeouts.push_back(change);
      enable_times.delete();
      enable_masks.delete();
      enable_times.push_back(0);
      enable_masks.push_back(6'h3F);
      lost_triggers.clear();
      events_sent.clear();
      late_records.clear();
      error_records.clear();
      for (int column = 0; column < COLUMNS; column++) begin
        framing_errors[column].clear();
        dropped_hits[column].clear();
        tag_errors[column].clear();
      end
      flags_set = 0;
      flags_maybe = 0;
      trigger_count = 0;
      bcid_known = 0;
    endfunction

    realtime cleared_at[int];

    // An event at [first, last] counts unless a clear of the counter may have come after it
    function void count_event(tally counter, int address, realtime first, realtime last);
      realtime clear_time = cleared_at.exists(address) ? cleared_at[address] : -1.0e9;
      if (first > clear_time + WRITE_EFFECT)
        counter.add(1, 1);
      else if (last >= clear_time)
        counter.add(0, 1);
    endfunction

    function void add(tally counter, int low, int high);
      counter.add(low, high);
    endfunction

    function void raise_flag(int index, bit sure);
      if (sure)
        flags_set[index] = 1;
      else
        flags_maybe[index] = 1;
    endfunction

    //------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------

    function void rst_asserted(realtime now);
      reset_window window = new;
      window.start_min = now;
      window.start_max = now;
      window.end_max = now + 2 * LINK_PERIOD;
      windows.push_back(window);
      mark_outstanding_missing();
      power_on();
      // rst_n clears every counter, which counts like a clear written now
      foreach (cleared_at[address])
        cleared_at[address] = now;
      for (int address = REG_LOST_TRIGGERS; address <= REG_ERROR_RECORDS; address++)
        cleared_at[address] = now;
      reset_pending = 1;
      soft_pending = 0;
      last_reset_request = now;
      numbering++;
      epoch++;
      epoch_start_header = now;
      counting_from_edge = -1;
      activate_at = NEVER;
      clear_datapath(now);
      // every column is seeded again at the first allocation after rst_n
      seed_pending = 1;
      rst_epoch = epoch;
      for (int column = 0; column < COLUMNS; column++) begin
        lanes[column].clear_options();
        pending_reference[column] = -1000000;
      end
    endfunction

    // The trigger counter leaves reset two bunch edges after rst_n rises, so
    // the bench issues no trigger in the first four edges.
    function void rst_released(longint bunch_edge, realtime now);
      counting_from_edge = bunch_edge + 4;
      activate_at = now;
    endfunction

    function void soft_reset_written(realtime now);
      reset_window window = new;
      window.start_min = now + SOFT_RESET_DELAY * core_period;
      window.start_max = now + WRITE_EFFECT + (SOFT_RESET_DELAY + 2) * core_period;
      window.end_max = window.start_max + SOFT_RESET_LENGTH * core_period + 4 * BUNCH_PERIOD;
      windows.push_back(window);
      mark_outstanding_missing();
      // frames in the gearbox and lost entries of the old table may never show
      add(events_sent, 0, EVENT_DEPTH);
      add(lost_triggers, 0, EVENT_DEPTH);
      reset_pending = 1;
      soft_pending = 1;
      soft_written = now;
      last_reset_request = now;
    endfunction

    // Called on every bunch edge, where the datapath reset of a soft reset starts
    function void soft_reset_tick(realtime now);
      if (soft_pending && windows.size() > 0 && now >= windows[$].start_min) begin
        soft_pending = 0;
        epoch_end[epoch] = windows[$].start_max;
        epoch++;
        epoch_start_header = windows[$].start_max;
        activate_at = windows[$].start_min + SOFT_RESET_LENGTH * core_period;
        clear_datapath(now);
      end
    endfunction

    function void mark_outstanding_missing();
      for (int index = next_frame; index < triggers.size(); index++)
        triggers[index].maybe_missing = 1;
    endfunction

    function void clear_datapath(realtime now);
      for (int column = 0; column < COLUMNS; column++) begin
        rx_active[column] = 0;
        rx_in_step[column] = 0;
        rx_open[column] = 0;
        rx_nibble[column] = 0;
        lanes[column].clear_fifo();
      end
    endfunction

    // busy seen low after a reset: the datapath is out of reset for sure
    function void datapath_ready(realtime now);
      reset_pending = 0;
      ready_time = now;
      epoch_ready[epoch] = now;
    endfunction

    function bit in_reset_window(realtime moment);
      return in_reset_interval(moment, moment);
    endfunction

    function bit in_reset_interval(realtime first, realtime last);
      foreach (windows[index])
        if (last >= windows[index].start_min - LINK_PERIOD && first <= windows[index].end_max + 2 * LINK_PERIOD)
          return 1;
      return 0;
    endfunction

    //------------------------------------------------------------------
    // Configuration writes and expected register values
    //------------------------------------------------------------------

    // Columns an entry waits for: always (low) and at some time of its life (high)
    function void required_columns(trigger_info trigger, output bit [5:0] always_required, output bit [5:0] ever_required);
      always_required = 6'h3F;
      ever_required = 0;
      for (int index = 0; index < enable_times.size(); index++) begin
        realtime from = enable_times[index];
        realtime upto = index + 1 < enable_times.size() ? enable_times[index + 1] + WRITE_EFFECT : NEVER;
        if (upto < trigger.alloc_min || from > trigger.header_time)
          continue;
        always_required &= enable_masks[index];
        ever_required |= enable_masks[index];
      end
    endfunction

    function int timeout_now();
      return timeouts[$].value;
    endfunction

    function void spi_written(int address, bit [15:0] data, realtime now);
      cleared_at[address] = now;
      case (address)
        REG_CONTROL:
          if (data[0])
            soft_reset_written(now);
        REG_COLUMN_ENABLE: begin
          for (int column = 0; column < COLUMNS; column++) begin
            if (column_enable[column] && !data[column])
              column_disabled(column, now);
            // a column enabled again reads its records against the next allocation
            if (!column_enable[column] && data[column])
              pending_reference[column] = trigger_count;
          end
          column_enable = data[5:0];
          enable_times.push_back(now);
          enable_masks.push_back(data[5:0]);
        end
        REG_TIMEOUT: begin
          timeout_change change = new;
          change.effect_min = now;
          change.effect_max = now + WRITE_EFFECT;
          change.value = data;
          timeouts.push_back(change);
        end
        REG_STATUS_THRESHOLD:
          status_threshold = data[8:0];
        REG_TRIGGER_THRESHOLD:
          trigger_threshold = data[5:0];
        REG_ERROR_FLAGS: begin
          flags_set = flags_set & ~data[7:0];
          flags_maybe = flags_maybe & ~data[7:0];
        end
        REG_ERROR_MASK:
          error_mask = {8'h00, data[7:0]};
        REG_LOST_TRIGGERS:
          lost_triggers.clear();
        REG_EVENTS_SENT:
          events_sent.clear();
        REG_LATE_RECORDS:
          late_records.clear();
        REG_ERROR_RECORDS:
          error_records.clear();
        REG_SCRATCH:
          scratch = data;
        default: begin
          if (address >= REG_FRAMING_ERRORS && address < REG_FRAMING_ERRORS + COLUMNS)
            framing_errors[address - REG_FRAMING_ERRORS].clear();
          if (address >= REG_DROPPED_HITS && address < REG_DROPPED_HITS + COLUMNS)
            dropped_hits[address - REG_DROPPED_HITS].clear();
          if (address >= REG_TAG_ERRORS && address < REG_TAG_ERRORS + COLUMNS)
            tag_errors[address - REG_TAG_ERRORS].clear();
        end
      endcase
    endfunction

    // Expected value of a register read while the chip is idle. Returns 0 for
    // registers that the model does not predict (STATUS, OCCUPANCY, PEAK).
    function bit expected(int address, output range_t value, output bit [15:0] must_set, output bit [15:0] may_set);
      must_set = 0;
      may_set = 0;
      value = '{0, 0};
      case (address)
        REG_CHIP_ID: value = '{16'hB0C5, 16'hB0C5};
        REG_CONTROL: value = '{0, 0};
        REG_COLUMN_ENABLE: value = '{column_enable, column_enable};
        REG_TIMEOUT: value = '{timeout_now(), timeout_now()};
        REG_STATUS_THRESHOLD: value = '{status_threshold, status_threshold};
        REG_TRIGGER_THRESHOLD: value = '{trigger_threshold, trigger_threshold};
        REG_ERROR_FLAGS: begin
          must_set = {8'h00, flags_set};
          may_set = {8'h00, flags_set | flags_maybe};
          return 1;
        end
        REG_ERROR_MASK: value = '{error_mask, error_mask};
        REG_STATUS, REG_OCCUPANCY, REG_PEAK_OCCUPANCY: return 0;
        REG_TRIGGER_COUNT: value = '{trigger_count & 16'hFFFF, trigger_count & 16'hFFFF};
        REG_LOST_TRIGGERS: value = lost_triggers.value();
        REG_EVENTS_SENT: value = events_sent.value();
        REG_LATE_RECORDS: value = late_records.value();
        REG_ERROR_RECORDS: value = error_records.value();
        REG_SCRATCH: value = '{scratch, scratch};
        default: begin
          if (address >= REG_FRAMING_ERRORS && address < REG_FRAMING_ERRORS + COLUMNS)
            value = framing_errors[address - REG_FRAMING_ERRORS].value();
          if (address >= REG_DROPPED_HITS && address < REG_DROPPED_HITS + COLUMNS)
            value = dropped_hits[address - REG_DROPPED_HITS].value();
          if (address >= REG_TAG_ERRORS && address < REG_TAG_ERRORS + COLUMNS)
            value = tag_errors[address - REG_TAG_ERRORS].value();
        end
      endcase
      must_set = 16'hFFFF;
      return 1;
    endfunction

    //------------------------------------------------------------------
    // Triggers and bunch counter
    //------------------------------------------------------------------

    // A column disabled with an open event writes that event's record at once
    function void column_disabled(int column, realtime now);
      record_info record = rx_record[column];
      if (rx_active[column] && rx_open[column]) begin
        record.forced_overflow = 1;
        record.t_write = now + WRITE_EFFECT;
        lanes[column].add_record(record);
        lanes[column].records_written++;
      end
      rx_open[column] = 0;
      rx_in_step[column] = 0;
      rx_nibble[column] = 0;
    endfunction

    function void bcr_sampled(longint bunch_edge);
      if (counting_from_edge >= 0) begin
        bcr_edge = bunch_edge;
        bcid_known = 1;
      end
    endfunction

    function int trigger_sampled(longint bunch_edge, realtime now);
      trigger_info trigger = new;
      if (counting_from_edge < 0 || bunch_edge < counting_from_edge) begin
        fail("bench issued a trigger while the trigger counter may still be in reset");
        return -1;
      end
      trigger.serial = triggers.size();
      trigger.number = trigger_count;
      trigger.numbering = numbering;
      trigger.t_trig = now;
      trigger.bunch_edge = bunch_edge;
      trigger.bcid = bcid_known ? int'((bunch_edge - bcr_edge) % 4096) : -1;
      trigger.maybe_missing = reset_pending;
      trigger.enable = column_enable;
      trigger.epoch = -1;
      trigger.position = -1;
      triggers.push_back(trigger);
      trigger_count++;
      if (trigger_count > 65535)
        fail("bench ran past 65536 triggers in one reset period");
      return trigger.serial;
    endfunction

    function int newest_issued_by(realtime moment);
      for (int index = triggers.size() - 1; index >= 0; index--) begin
        if (triggers[index].numbering != numbering)
          return -1000000;
        if (triggers[index].t_trig <= moment)
          return triggers[index].number;
      end
      return -1000000;
    endfunction

    //------------------------------------------------------------------
    // Hit words and receivers
    //------------------------------------------------------------------

    function bit [31:0] make_hit(int column, bit [7:0] tag, int serial);
      hit_info hit = new;
      bit [20:0] scrambled;
      scrambled = 21'(hit_sequence[column] * 21'h0B5A3 + 21'h1F2E3);
      hit_sequence[column]++;
      hit.word = {tag, 3'(column), scrambled};
      hit.column = column;
      hit.serial = serial;
      hit.status = HIT_SENT;
      registry[hit.word] = hit;
      return hit.word;
    endfunction

    function bit [31:0] retag_hit(bit [31:0] word, bit [7:0] tag);
      hit_info hit;
      bit [31:0] changed = {tag, word[23:0]};
      if (registry.exists(word)) begin
        hit = registry[word];
        registry.delete(word);
        hit.word = changed;
        registry[changed] = hit;
      end
      return changed;
    endfunction

    function void column_nibble(int column, bit frame, bit [3:0] data, realtime now);
      bit start;
      // the receivers may leave reset from here on, and the model follows them from then
      if (!rx_active[column] && now >= activate_at) begin
        rx_active[column] = 1;
        rx_in_step[column] = 0;
        rx_open[column] = 0;
        rx_nibble[column] = 0;
      end
      if (!rx_active[column] || !column_enable[column]) begin
        rx_in_step[column] = 0;
        rx_open[column] = 0;
        rx_nibble[column] = 0;
        rx_previous_frame[column] = frame;
        return;
      end
      if (rx_nibble[column] > 0) begin
        rx_shift[column] = {rx_shift[column][27:0], data};
        rx_pattern[column][rx_nibble[column]] = frame;
        rx_nibble[column]++;
        if (rx_nibble[column] == 8) begin
          rx_nibble[column] = 0;
          receive_word(column, now);
        end
      end else begin
        start = frame && (rx_in_step[column] || !rx_previous_frame[column]);
        if (start) begin
          rx_in_step[column] = 1;
          rx_shift[column] = {28'h0, data};
          rx_pattern[column] = 8'h01;
          rx_nibble[column] = 1;
          rx_word_start[column] = now;
        end
      end
      rx_previous_frame[column] = frame;
    endfunction

    function void settle_fifo_reads(int column, realtime now);
      lanes[column].settle(now);
    endfunction

    function void schedule_read(int column, realtime moment, int words);
      lanes[column].schedule_read(moment, words);
    endfunction

    function void schedule_record_done(int column, realtime moment);
      lanes[column].schedule_done(moment);
    endfunction

    // Receiver rules of the interface specification, section Receiver
    function void receive_word(int column, realtime now);
      bit [31:0] word = rx_shift[column];
      bit [6:0] tail = rx_pattern[column][7:1];
      bit [7:0] tag = word[31:24];
      hit_info hit;
      if (tail != 7'h00 && tail != 7'h7F) begin
        add(framing_errors[column], 1, 1);
        raise_flag(FLAG_FRAMING, 1);
        rx_in_step[column] = 0;
        if (registry.exists(word))
          registry[word].status = HIT_REJECTED;
        return;
      end
      settle_fifo_reads(column, now - POINTER_SYNC);
      if (!rx_open[column])
        open_event(column, tag, now);
      if (tail == 7'h00) begin
        hit = registry.exists(word) ? registry[word] : null;
        if (hit == null) begin
          hit = new;
          hit.word = word;
          hit.column = column;
          hit.serial = -1;
        end
        if (tag != rx_record[column].tag) begin
          hit.status = HIT_REJECTED;
          rx_record[column].tag_error = 1;
          add(tag_errors[column], 1, 1);
          raise_flag(FLAG_TAG, 1);
        end else begin
          store_hit(column, hit);
        end
      end else begin
        close_event(column, tag, now);
      end
    endfunction

    function void open_event(int column, bit [7:0] tag, realtime now);
      record_info record = new;
      int occupancy;
      record.column = column;
      record.tag = tag;
      record.epoch = epoch;
      record.t_start = rx_word_start[column];
      record.kind = RECORD_OPEN;
      record.reference = pending_reference[column];
      pending_reference[column] = -1000000;
      rx_record[column] = record;
      rx_open[column] = 1;
      occupancy = lanes[column].records_written - lanes[column].records_done;
      if (occupancy >= STATUS_FIFO_RECORDS + 1)
        record.dropped_maybe = 1;
    endfunction

    function void store_hit(int column, hit_info hit);
      record_info record = rx_record[column];
      int occupancy = lanes[column].words_stored;
      int low = record.stored_min();
      int high = record.stored_max();
      record.offered++;
      hit.column = column;
      if (low >= HIT_LIMIT) begin
        hit.status = HIT_DROPPED;
        add(dropped_hits[column], 1, 1);
        raise_flag(FLAG_HIT_DROPPED, 1);
      end else if (high >= HIT_LIMIT || occupancy >= DATA_FIFO_WORDS - 1) begin
        hit.status = HIT_MAYBE;
        add(dropped_hits[column], 0, 1);
        raise_flag(FLAG_HIT_DROPPED, 0);
        lanes[column].add_word();
      end else begin
        hit.status = HIT_STORED;
        lanes[column].add_word();
      end
      if (record.dropped_maybe) begin
        add(dropped_hits[column], 0, 1);
        raise_flag(FLAG_HIT_DROPPED, 0);
      end
      record.hits.push_back(hit);
    endfunction

    function void close_event(int column, bit [7:0] tag, realtime now);
      record_info record = rx_record[column];
      rx_open[column] = 0;
      if (tag != record.tag) begin
        record.tag_error = 1;
        add(tag_errors[column], 1, 1);
        raise_flag(FLAG_TAG, 1);
      end
      record.t_write = now;
      if (record.dropped_maybe) begin
        raise_flag(FLAG_EVENT_DROPPED, 0);
      end
      lanes[column].add_record(record);
      lanes[column].records_written++;
      records_total++;
      if (verbose)
        $display("%0t record: column %0d tag %0d hits %0d..%0d overflow %b", now, column, record.tag, record.stored_min(),
                 record.stored_max(), record.tag_error || record.offered > record.stored_max());
    endfunction

    //------------------------------------------------------------------
    // Timing windows of event table entries
    //------------------------------------------------------------------

    function realtime link_time(longint edge_index);
      if (edge_index < 0 || edge_index <= link_edge - 16384)
        return 0;
      if (edge_index > link_edge)
        return NEVER;
      return link_times[edge_index % 16384];
    endfunction

    function realtime timeout_close(realtime allocated, bit late_switch);
      int index = 0;
      int value;
      realtime change_time;
      for (int position = 0; position < timeouts.size(); position++) begin
        change_time = late_switch ? timeouts[position].effect_max : timeouts[position].effect_min;
        if (change_time <= allocated)
          index = position;
      end
      value = timeouts[index].value;
      for (int position = index + 1; position < timeouts.size(); position++) begin
        change_time = late_switch ? timeouts[position].effect_max : timeouts[position].effect_min;
        if (allocated + value * core_period <= change_time)
          return allocated + value * core_period;
        value = timeouts[position].value;
        if (change_time - allocated >= value * core_period)
          return change_time;
      end
      return allocated + value * core_period;
    endfunction

    function trigger_info previous_entry(trigger_info trigger, int distance);
      int position = trigger.position - distance;
      if (position < 0 || position >= delivered_list.size())
        return null;
      if (delivered_list[position].epoch != trigger.epoch)
        return null;
      return delivered_list[position];
    endfunction

    // Allocation, timeout and drain windows of an entry whose header has arrived
    function void entry_windows(trigger_info trigger);
      trigger_info previous = previous_entry(trigger, 1);
      trigger_info freeing = previous_entry(trigger, EVENT_DEPTH);
      realtime closing_a, closing_b;
      trigger.alloc_min = trigger.t_trig;
      trigger.alloc_max = trigger.t_trig + ALLOCATE_MAX;
      if (previous != null) begin
        if (previous.alloc_min > trigger.alloc_min)
          trigger.alloc_min = previous.alloc_min;
        if (previous.alloc_max + core_period > trigger.alloc_max)
          trigger.alloc_max = previous.alloc_max + core_period;
      end
      // A lost number is allocated from the lost marker, or from the next trigger written, which the
      // trigger FIFO takes in the first bunch cycle that it has room. Either entry sits right behind the
      // previous one, and a loss in the very next bunch cycle comes with the same entry.
      if (trigger.lost) begin
        if (previous == null)
          trigger.alloc_max = trigger.end_time;
        else if (previous.lost && trigger.bunch_edge == previous.bunch_edge + 1)
          trigger.alloc_max = previous.alloc_max + 2 * core_period;
        else
          trigger.alloc_max = previous.alloc_max + MARKER_MAX;
        if (trigger.alloc_max < trigger.t_trig + ALLOCATE_MAX)
          trigger.alloc_max = trigger.t_trig + ALLOCATE_MAX;
      end
      if (freeing != null) begin
        if (freeing.free_min > trigger.alloc_min)
          trigger.alloc_min = freeing.free_min;
        if (freeing.free_max + ALLOCATE_MAX > trigger.alloc_max)
          trigger.alloc_max = freeing.free_max + ALLOCATE_MAX;
      end
      if (trigger.lost) begin
        trigger.timeout_min = trigger.alloc_min;
        trigger.timeout_max = trigger.alloc_max;
      end else begin
        closing_a = timeout_close(trigger.alloc_min, 0);
        closing_b = timeout_close(trigger.alloc_min, 1);
        trigger.timeout_min = (closing_a < closing_b ? closing_a : closing_b) - TIMEOUT_SLACK * core_period;
        closing_a = timeout_close(trigger.alloc_max, 0);
        closing_b = timeout_close(trigger.alloc_max, 1);
        trigger.timeout_max = (closing_a > closing_b ? closing_a : closing_b) + TIMEOUT_SLACK * core_period;
      end
      trigger.drain_min = link_time(trigger.header_edge - GEARBOX_SPAN);
      if (previous != null && previous.drain_min > trigger.drain_min)
        trigger.drain_min = previous.drain_min;
      trigger.free_min = link_time(trigger.trailer_edge - GEARBOX_SPAN);
      trigger.free_max = trigger.end_time + FREE_LAG;
    endfunction

    function void entry_free_min(trigger_info trigger, realtime close_min);
      if (close_min > trigger.drain_min)
        trigger.drain_min = close_min;
      trigger.free_min = link_time(trigger.trailer_edge - GEARBOX_SPAN);
      if (trigger.drain_min > trigger.free_min)
        trigger.free_min = trigger.drain_min;
    endfunction

    //------------------------------------------------------------------
    // Record rules of the interface specification, section Event building
    //------------------------------------------------------------------

    function int extend(int last, bit [7:0] tag);
      return last + int'(8'(tag - last[7:0]));
    endfunction

    function trigger_info entry(int number, int entry_epoch);
      longint key = (longint'(entry_epoch) << 32) | longint'(number);
      if (!entry_of.exists(key))
        return null;
      return triggers[entry_of[key]];
    endfunction

    // Wait of a duplicate or future record: every entry holding counted words of its column drained
    function void drain_wait(int column, record_info record, ref realtime wait_min, ref realtime wait_max);
      for (int position = delivered_list.size() - 1; position >= 0 && position >= delivered_list.size() - 3 * EVENT_DEPTH; position--) begin
        trigger_info holder = delivered_list[position];
        bit holds;
        if (holder.epoch != record.epoch)
          break;
        // the entry under check may hold words of a record that is not settled yet
        holds = holder.delivered ? holder.counted[column] && holder.words[column] > 0 : lanes[column].seen_count() > 0;
        if (!holds)
          continue;
        if (holder.free_max > wait_max)
          wait_max = holder.free_max;
        if (holder.free_min > wait_min)
          wait_min = holder.free_min;
      end
    endfunction

    // Classify the records of a column in order, as far as frames up to limit allow
    function void classify(int column, int limit_number, int limit_epoch, realtime now);
      while (classify_next[column] < lanes[column].record_count()) begin
        record_info record = lanes[column].record_at(classify_next[column]);
        record_info previous = classify_next[column] > 0 ? lanes[column].record_at(classify_next[column] - 1) : null;
        realtime head_min, head_max, wait_min, wait_max;
        trigger_info target;
        int number;
        if (record.kind != RECORD_OPEN) begin
          classify_next[column]++;
          continue;
        end
        if (record.epoch < limit_epoch) begin
          uncertain_record(record);
          add_last_option(column, record);
          classify_next[column]++;
          continue;
        end
        if (record.epoch > limit_epoch || !epoch_first.exists(record.epoch))
          return;
        if (record.reference > -1000000) begin
          last_accepted[column] = record.reference - 128;
          lanes[column].clear_options();
        end
        if (!epoch_ready.exists(record.epoch) || record.t_start < epoch_ready[record.epoch] + BUNCH_PERIOD) begin
          // the receiver may have left reset during or after this event's first word
          record.dropped_maybe = 1;
          foreach (record.hits[index])
            if (record.hits[index].status == HIT_STORED)
              record.hits[index].status = HIT_MAYBE;
        end
        head_min = record.t_write;
        head_max = record.t_write + RECORD_MAX;
        if (previous != null && previous.epoch == record.epoch && previous.kind != RECORD_UNCERTAIN) begin
          if (previous.p_min + core_period > head_min)
            head_min = previous.p_min + core_period;
          if (previous.p_max + core_period > head_max)
            head_max = previous.p_max + core_period;
        end
        number = extend(last_accepted[column], record.tag);
        check_last_options(column, record, number);
        record.number = number;
        target = entry(number, record.epoch);
        if (number < epoch_first[record.epoch]) begin
          // older than the oldest entry
          record.kind = RECORD_LATE;
          record.p_min = head_min;
          record.p_max = head_max;
          late_record(record, 1);
        end else if (number > limit_number) begin
          int newest_late = newest_issued_by(head_min - TRIGGER_VISIBLE);
          int newest_early = newest_issued_by(head_max);
          if (number <= newest_late)
            return;
          if (number <= newest_early) begin
            fail($sformatf("bench: record tag %0d of column %0d reached the supervisor too close to its trigger to tell ahead from future", record.tag, column));
            return;
          end
          // future: waits for this column's counted words to drain, then discarded
          wait_min = head_min;
          wait_max = head_max;
          drain_wait(column, record, wait_min, wait_max);
          record.kind = RECORD_FUTURE;
          record.p_min = wait_min;
          record.p_max = wait_max;
          if (verbose)
            $display("%0t classify: column %0d tag %0d as future entry %0d epoch %0d", now, column, record.tag, number, record.epoch);
          error_record(record);
          discard_words(record, record.p_max);
          schedule_record_done(column, record.p_max + POINTER_SYNC);
          classify_next[column]++;
          continue;
        end else if (target == null || target.skipped) begin
          record.kind = RECORD_LATE;
          record.p_min = head_min;
          record.p_max = head_max;
          late_record(record, 1);
        end else if (target.position >= 0 && head_min > target.free_max) begin
          // the entry has been freed: older than the oldest entry
          record.kind = RECORD_LATE;
          record.p_min = head_min;
          record.p_max = head_max;
          late_record(record, 1);
        end else if (column_reported(column, number, record)) begin
          wait_min = head_min;
          wait_max = head_max;
          drain_wait(column, record, wait_min, wait_max);
          record.kind = RECORD_ERROR;
          record.p_min = wait_min;
          record.p_max = wait_max;
          if (target.position >= 0 && head_max >= target.free_min) begin
            // the entry may already be freed, which makes the record late instead
            add(error_records, 0, 1);
            add(late_records, 0, 1);
            raise_flag(FLAG_RECORD_ERROR, 0);
            raise_flag(FLAG_LATE_RECORD, 0);
          end else begin
            error_record(record);
          end
          discard_words(record, record.p_max);
        end else begin
          // Counted before the timeout, late after it. The specification fixes no latency from the
          // end-of-event word to the supervisor, so a record whose window straddles the timeout may
          // go either way, and the frame decides.
          record.p_min = head_min > target.alloc_min ? head_min : target.alloc_min;
          record.p_max = head_max > target.alloc_max ? head_max : target.alloc_max;
          record.counted_possible = !target.lost && target.enable[column] && record.p_min < target.timeout_max
                                    && (number == limit_number) && !target.delivered;
          record.late_possible = target.lost || record.p_max >= target.timeout_min || !target.enable[column]
                                 || target.delivered || record.dropped_maybe || record.forced_overflow;
          record.kind = RECORD_CANDIDATE;
          if (!record.counted_possible) begin
            record.kind = RECORD_LATE;
            late_record(record, 1);
          end
        end
        last_accepted[column] = number;
        lanes[column].clear_options();
        if (verbose)
          $display("%0t classify: column %0d tag %0d as entry %0d epoch %0d, class %0d, at %0.1f..%0.1f", now, column,
                   record.tag, number, record.epoch, record.kind, record.p_min, record.p_max);
        if (record.kind != RECORD_FUTURE && record.kind != RECORD_CANDIDATE)
          schedule_record_done(column, record.p_max + POINTER_SYNC);
        classify_next[column]++;
      end
    endfunction

    // A record left from before a soft reset may or may not have been accepted by the chip, and the
    // soft reset keeps each column's last accepted number. Every number that the chip may hold is kept
    // as an option until the column's next record is classified.
    function void add_last_option(int column, record_info record);
      int base;
      int number;
      if (record.epoch < rst_epoch || !epoch_end.exists(record.epoch) || !epoch_first.exists(record.epoch))
        return;
      if (record.reference > -1000000) begin
        last_accepted[column] = record.reference - 128;
        lanes[column].clear_options();
      end
      base = lanes[column].option_count() > 0 ? lanes[column].option_at(lanes[column].option_count() - 1)
                                              : last_accepted[column];
      number = extend(base, record.tag);
      // a future record leaves the last accepted number alone
      if (number <= newest_issued_by(epoch_end[record.epoch]))
        lanes[column].add_option(number);
    endfunction

    // The column's next record must extend to the same number from every option
    function void check_last_options(int column, record_info record, int number);
      for (int index = 0; index < lanes[column].option_count(); index++)
        if (extend(lanes[column].option_at(index), record.tag) != number) begin
          fail($sformatf("column %0d record tag %0d after a soft reset extends to %0d or %0d, depending on the records that the chip accepted before it",
                         column, record.tag, number, extend(lanes[column].option_at(index), record.tag)));
          lanes[column].clear_options();
          return;
        end
    endfunction

    function bit column_reported(int column, int number, record_info current);
      for (int index = classify_next[column] - 1; index >= 0; index--) begin
        record_info earlier = lanes[column].record_at(index);
        if (earlier.epoch != current.epoch)
          return 0;
        if (earlier.number == number && (earlier.kind == RECORD_COUNTED || earlier.kind == RECORD_LATE
                                          || earlier.kind == RECORD_CANDIDATE || earlier.kind == RECORD_ERROR))
          return 1;
        if (earlier.number < number - 300)
          return 0;
      end
      return 0;
    endfunction

    function void error_record(record_info record);
      if (record.dropped_maybe) begin
        add(error_records, 0, 1);
        raise_flag(FLAG_RECORD_ERROR, 0);
      end else begin
        count_event(error_records, REG_ERROR_RECORDS, record.p_min, record.p_max);
        raise_flag(FLAG_RECORD_ERROR, 1);
      end
    endfunction

    function void late_record(record_info record, bit sure);
      if (record.dropped_maybe || !sure) begin
        add(late_records, 0, 1);
        raise_flag(FLAG_LATE_RECORD, 0);
      end else begin
        count_event(late_records, REG_LATE_RECORDS, record.p_min, record.p_max);
        raise_flag(FLAG_LATE_RECORD, 1);
      end
      discard_words(record, record.p_max);
    endfunction

    function void discard_words(record_info record, realtime moment);
      schedule_read(record.column, moment + POINTER_SYNC, record.stored_max());
    endfunction

    // A record whose existence or epoch depends on where a reset fell
    function void uncertain_record(record_info record);
      record.kind = RECORD_UNCERTAIN;
      record.p_min = record.t_write;
      record.p_max = record.t_write + RECORD_MAX;
      add(late_records, 0, 1);
      add(error_records, 0, 1);
      raise_flag(FLAG_LATE_RECORD, 0);
      raise_flag(FLAG_RECORD_ERROR, 0);
    endfunction

    //------------------------------------------------------------------
    // Output link
    //------------------------------------------------------------------

    function void link_sample(bit frame, bit [7:0] data, realtime now, bit rst_low);
      link_edge++;
      link_times[link_edge % 16384] = now;
      link_cycles++;
      if (frame) begin
        frame_cycles++;
        if (frame_bytes.size() == 0) begin
          frame_start_edge = link_edge;
          frame_start_time = now;
        end
        frame_bytes.push_back(data);
        frame_last_time = now;
      end else begin
        if (frame_bytes.size() > 0)
          frame_ended(now);
        if (link_checking && data !== 8'hBC)
          fail($sformatf("idle byte %02h on the link, expected BC", data));
      end
    endfunction

    function void frame_ended(realtime now);
      bit [31:0] words[$];
      int count;
      for (int index = 0; index + 3 < frame_bytes.size(); index += 4)
        words.push_back({frame_bytes[index], frame_bytes[index + 1], frame_bytes[index + 2], frame_bytes[index + 3]});
      count = words.size() > 0 ? int'(words[0][11:2]) : -1;
      if (frame_bytes.size() % 4 != 0 || words.size() < 2 || count != words.size() - 2) begin
        if (in_reset_interval(frame_last_time, now)) begin
          frames_truncated++;
          add(events_sent, 0, 1);
          note($sformatf("frame of %0d bytes cut short by a reset", frame_bytes.size()));
        end else begin
          fail($sformatf("frame of %0d bytes does not match its header count %0d", frame_bytes.size(), count));
        end
      end else begin
        check_frame(words, now);
      end
      frame_bytes.delete();
    endfunction

    // Round-robin order of the interface specification: one word from each column with words left
    function void round_robin(int counts[COLUMNS], ref int order[$]);
      int remaining[COLUMNS];
      int left = 0;
      order.delete();
      for (int column = 0; column < COLUMNS; column++) begin
        remaining[column] = counts[column];
        left += counts[column];
      end
      while (left > 0)
        for (int column = 0; column < COLUMNS; column++)
          if (remaining[column] > 0) begin
            order.push_back(column);
            remaining[column]--;
            left--;
          end
    endfunction

    function int find_trigger(bit [7:0] tag, realtime now);
      for (int index = next_frame; index < triggers.size(); index++) begin
        if (triggers[index].number[7:0] == tag && triggers[index].t_trig < now)
          return index;
        if (!triggers[index].maybe_missing)
          return -1;
      end
      return -1;
    endfunction

    // per-frame scratch of check_frame
    record_info candidate[COLUMNS];
    bit [5:0] counted_option;
    bit [5:0] absent_option;

    function void check_frame(bit [31:0] words[$], realtime now);
      bit [31:0] header = words[0];
      bit [31:0] trailer = words[$];
      bit [7:0] tag = header[31:24];
      int count = header[11:2];
      logic [15:0] crc = 16'hFFFF;
      int index;
      int seen_count[COLUMNS];
      int order[$];
      trigger_info trigger;
      bit lost = trailer[25];
      string where;

      for (int position = 0; position < words.size() - 1; position++)
        crc = crc16_word(crc, words[position]);
      index = find_trigger(tag, now);
      if (index < 0) begin
        fail($sformatf("frame with tag %0d arrived out of order or without a trigger (next expected %0s)", tag,
                       next_frame < triggers.size() ? $sformatf("tag %0d", triggers[next_frame].number[7:0]) : "none"));
        return;
      end
      for (int skip = next_frame; skip < index; skip++)
        triggers[skip].skipped = 1;
      next_frame = index + 1;
      trigger = triggers[index];
      where = $sformatf("frame of trigger %0d (tag %0d)", trigger.number, tag);
      frames_complete++;

      // Epoch and entry bookkeeping. The first entry after rst_n seeds every column's last accepted
      // record 128 below its number, and a soft reset keeps the last accepted records.
      if (frame_start_time >= epoch_start_header && !epoch_first.exists(epoch)) begin
        epoch_first[epoch] = trigger.number;
        if (seed_pending)
          for (int column = 0; column < COLUMNS; column++) begin
            last_accepted[column] = trigger.number - 128;
            lanes[column].clear_options();
          end
        seed_pending = 0;
      end
      trigger.epoch = (epoch_first.exists(epoch) && frame_start_time >= epoch_start_header) ? epoch : epoch - 1;
      trigger.lost = lost;
      trigger.trailer_bits = trailer[31:16];
      trigger.hit_count = count;
      trigger.header_edge = frame_start_edge;
      trigger.header_time = frame_start_time;
      trigger.trailer_edge = frame_start_edge + 4 * (words.size() - 1);
      trigger.trailer_time = link_time(trigger.trailer_edge);
      trigger.end_time = now;
      trigger.position = delivered_list.size();
      delivered_list.push_back(trigger);
      entry_of[(longint'(trigger.epoch) << 32) | longint'(trigger.number)] = index;
      entry_windows(trigger);
      count_event(events_sent, REG_EVENTS_SENT, link_time(trigger.trailer_edge - GEARBOX_SPAN), frame_last_time);

      // header, trailer and CRC fields
      if (header[1:0] != 0)
        fail($sformatf("%s: header reserved bits %b", where, header[1:0]));
      if (trailer[21:16] != 0)
        fail($sformatf("%s: trailer reserved bits %b", where, trailer[21:16]));
      if (crc != trailer[15:0])
        fail($sformatf("%s: CRC %04h, expected %04h", where, trailer[15:0], crc));
      if (!lost)
        check_bcid(trigger, header[23:12], where);
      check_lost(trigger, lost, where);
      if (lost && count != 0)
        fail($sformatf("%s: lost event carries %0d hits", where, count));
      if (lost)
        check_lost_due(trigger, where);

      // hit words by column, in round-robin order
      for (int column = 0; column < COLUMNS; column++) begin
        lanes[column].clear_seen();
        seen_count[column] = 0;
      end
      for (int position = 1; position < words.size() - 1; position++) begin
        hit_info hit = registry.exists(words[position]) ? registry[words[position]] : null;
        if (hit == null) begin
          fail($sformatf("%s: word %08h at %0d was never sent by a front-end", where, words[position], position));
          trigger.delivered = 1;
          return;
        end
        lanes[hit.column].add_seen(hit);
        seen_count[hit.column]++;
      end
      round_robin(seen_count, order);
      for (int position = 0; position < order.size(); position++)
        if (registry[words[position + 1]].column != order[position]) begin
          fail($sformatf("%s: word %0d comes from column %0d, round-robin order gives column %0d", where, position + 1,
                         registry[words[position + 1]].column, order[position]));
          break;
        end
      hits_delivered += count;
      foreach (seen_count[column])
        trigger.words[column] = seen_count[column];

      // classify the records up to this entry
      for (int column = 0; column < COLUMNS; column++)
        classify(column, trigger.number, trigger.epoch, now);

      // what each column may have done
      counted_option = 0;
      absent_option = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        candidate[column] = first_record(column, trigger);
        counted_option[column] = candidate[column] != null && candidate[column].kind == RECORD_CANDIDATE;
        absent_option[column] = candidate[column] == null || candidate[column].kind == RECORD_LATE
                                || candidate[column].late_possible;
        if (lanes[column].seen_count() > 0) begin
          if (!counted_option[column]) begin
            fail($sformatf("%s: column %0d sent %0d words but no record of it can be counted", where, column, lanes[column].seen_count()));
            explain(column, trigger);
            trigger.delivered = 1;
            return;
          end
          if (!match_hits(candidate[column], lanes[column].seen, where)) begin
            explain(column, trigger);
            trigger.delivered = 1;
            return;
          end
          absent_option[column] = 0;
        end else if (counted_option[column] && candidate[column].stored_min() > 0) begin
          counted_option[column] = 0;
        end
        if (!counted_option[column] && !absent_option[column]) begin
          fail($sformatf("%s: column %0d has no outcome that fits", where, column));
          explain(column, trigger);
          trigger.delivered = 1;
          return;
        end
      end
      resolve_flags(trigger, trailer, where);
      if (verbose)
        $display("%0t frame: trigger %0d tag %0d bcid %0d hits %0d trailer %04h counted %b", now, trigger.number, tag,
                 header[23:12], count, trailer[31:16], trigger.counted);
    endfunction

    // What the model knows about a column's recent records, printed after a mismatch
    function void explain(int column, trigger_info trigger);
      $display("  entry %0d epoch %0d: trigger %0.1f, allocated %0.1f..%0.1f, timeout %0.1f..%0.1f, ready %0.1f, epoch start %0.1f",
               trigger.number, trigger.epoch, trigger.t_trig, trigger.alloc_min, trigger.alloc_max, trigger.timeout_min,
               trigger.timeout_max, ready_time, epoch_start_header);
      for (int position = lanes[column].record_count() - 1; position >= 0 && position >= lanes[column].record_count() - 4; position--) begin
        record_info record = lanes[column].record_at(position);
        $display("  column %0d record %0d: tag %0d number %0d kind %0d epoch %0d start %0.1f written %0.1f at %0.1f..%0.1f",
                 column, position, record.tag, record.number, record.kind, record.epoch, record.t_start,
                 record.t_write, record.p_min, record.p_max);
      end
    endfunction

    // The first record of a column that names this entry
    function record_info first_record(int column, trigger_info trigger);
      record_info found = null;
      for (int position = classify_next[column] - 1; position >= 0; position--) begin
        record_info record = lanes[column].record_at(position);
        if (record.epoch < trigger.epoch)
          break;
        if (record.kind == RECORD_UNCERTAIN || record.kind == RECORD_OPEN)
          continue;
        if (record.number < trigger.number - 300)
          break;
        if (record.epoch == trigger.epoch && record.number == trigger.number
            && (record.kind == RECORD_CANDIDATE || record.kind == RECORD_LATE))
          found = record;
      end
      return found;
    endfunction

    function void check_bcid(trigger_info trigger, bit [11:0] bcid, string where);
      if (trigger.bcid < 0) begin
        if (!bcid_known) begin
          bcr_edge = trigger.bunch_edge - bcid;
          bcid_known = 1;
          for (int index = trigger.serial + 1; index < triggers.size(); index++)
            if (triggers[index].numbering == trigger.numbering && triggers[index].bcid < 0)
              triggers[index].bcid = int'((triggers[index].bunch_edge - bcr_edge) % 4096);
          note($sformatf("bunch counter phase taken from %s: BCID %0d", where, bcid));
        end
        return;
      end
      if (bcid != trigger.bcid[11:0])
        fail($sformatf("%s: BCID %0d, trigger was sampled at bunch %0d", where, bcid, trigger.bcid));
    endfunction

    // A trigger is lost only when the 32-entry trigger FIFO may have been full,
    // or when it arrived while the datapath was in reset
    function void check_lost(trigger_info trigger, bit lost, string where);
      int pending_low = 0;
      int pending_high = 0;
      for (int position = delivered_list.size() - 2; position >= 0; position--) begin
        trigger_info earlier = delivered_list[position];
        if (earlier.epoch != trigger.epoch || earlier.alloc_max + POINTER_SYNC + 2 * BUNCH_PERIOD < trigger.t_trig)
          break;
        if (earlier.lost || earlier.t_trig >= trigger.t_trig)
          continue;
        pending_high++;
        if (earlier.alloc_min > trigger.t_trig)
          pending_low++;
      end
      if (lost) begin
        frames_lost++;
        count_event(lost_triggers, REG_LOST_TRIGGERS, trigger.alloc_min, trigger.alloc_max);
        raise_flag(FLAG_LOST_TRIGGER, 1);
        if (pending_high < TRIGGER_FIFO_DEPTH && !trigger.maybe_missing)
          fail($sformatf("%s: marked lost, but at most %0d triggers were waiting in the trigger FIFO", where, pending_high));
      end else if (pending_low >= TRIGGER_FIFO_DEPTH) begin
        fail($sformatf("%s: not marked lost, but %0d triggers were waiting in the trigger FIFO", where, pending_low));
      end
    endfunction

    // First link edge at or after a moment, among the edges still recorded
    function longint edge_at(realtime moment);
      longint edge_index = link_edge;
      while (edge_index > 1 && edge_index > link_edge - 16000 && link_times[(edge_index - 1) % 16384] >= moment)
        edge_index--;
      return edge_index;
    endfunction

    // A lost entry is closed at allocation and drains as soon as it is the oldest, so its header
    // follows the previous trailer or its own allocation at once. It never waits for a later trigger.
    function void check_lost_due(trigger_info trigger, string where);
      trigger_info previous = previous_entry(trigger, 1);
      longint due = edge_at(trigger.alloc_max) + LOST_FOLLOW;
      if (trigger.maybe_missing || in_reset_interval(trigger.t_trig, trigger.end_time))
        return;
      if (previous != null && previous.trailer_edge + 4 + LOST_FOLLOW > due)
        due = previous.trailer_edge + 4 + LOST_FOLLOW;
      if (trigger.header_edge > due)
        fail($sformatf("%s: lost frame came %0d link cycles after its allocation or the previous frame was due",
                       where, trigger.header_edge - due + LOST_FOLLOW));
    endfunction

    // The stored hits of a counted column must be a subsequence of what the receiver could keep
    function bit match_hits(record_info record, hit_info observed[$], string where);
      int position = 0;
      foreach (record.hits[index]) begin
        hit_info hit = record.hits[index];
        if (position < observed.size() && observed[position] == hit) begin
          if (hit.status == HIT_DROPPED) begin
            fail($sformatf("%s: column %0d sent word %08h, which the receiver had to drop", where, record.column, hit.word));
            return 0;
          end
          position++;
        end else if (hit.status == HIT_STORED) begin
          fail($sformatf("%s: column %0d lacks word %08h", where, record.column, hit.word));
          return 0;
        end
      end
      if (position != observed.size()) begin
        fail($sformatf("%s: column %0d word %08h does not belong to this event or is out of order", where, record.column, observed[position].word));
        return 0;
      end
      if (observed.size() > HIT_LIMIT) begin
        fail($sformatf("%s: column %0d sent %0d words, above the 127-hit limit", where, record.column, observed.size()));
        return 0;
      end
      return 1;
    endfunction

    // Choose per column counted or not, so that the trailer's flags fit
    function void resolve_flags(trigger_info trigger, bit [31:0] trailer, string where);
      int choices[$];
      int match_count = 0;
      int first_choice = -1;
      bit [5:0] counted_any = 0;
      bit timeout_bit = trailer[24];
      bit late_bit = trailer[23];
      bit full_bit = trailer[22];
      bit [5:0] overflow_bits = trailer[31:26];
      realtime close_max = trigger.lost ? trigger.alloc_max : trigger.timeout_max;
      realtime drain_low = trigger.drain_min;
      int full_rule;
      bit [5:0] always_required;
      bit [5:0] ever_required;
      required_columns(trigger, always_required, ever_required);
      if (trigger.lost && trigger.alloc_min > drain_low)
        drain_low = trigger.alloc_min;
      if (!trigger.lost && trigger.timeout_min > drain_low)
        drain_low = trigger.timeout_min;
      for (int column = 0; column < COLUMNS; column++)
        if (counted_option[column] && absent_option[column])
          choices.push_back(column);
      for (int combination = 0; combination < (1 << choices.size()); combination++) begin
        bit [5:0] counted = counted_option & ~absent_option;
        bit [5:0] overflow = 0;
        bit late_must = 0;
        bit late_may = 0;
        bit timeout_must;
        bit timeout_may;
        realtime last_report = 0;
        foreach (choices[position])
          counted[choices[position]] = combination[position];
        for (int column = 0; column < COLUMNS; column++) begin
          record_info record = candidate[column];
          if (counted[column]) begin
            overflow[column] = record.tag_error || record.forced_overflow || lanes[column].seen_count() < record.offered;
            if (record.p_max > last_report)
              last_report = record.p_max;
          end else if (record != null) begin
            // a late record stored as the entry's discard count sets the flag for sure
            if (!record.dropped_maybe && record.p_min >= close_max && record.p_max < drain_low)
              late_must = 1;
            else if (record.p_min < trigger.trailer_time)
              late_may = 1;
          end
        end
        if (trigger.lost) begin
          timeout_must = 0;
          timeout_may = 0;
        end else begin
          // an entry closes by timeout unless every column it waits for has reported
          timeout_must = (always_required & ~counted) != 0;
          timeout_may = timeout_must || (ever_required & ~counted) != 0 || last_report >= trigger.timeout_min;
        end
        if (overflow != overflow_bits)
          continue;
        if (timeout_bit && !timeout_may || !timeout_bit && timeout_must)
          continue;
        if (late_bit && !(late_must || late_may) || !late_bit && late_must)
          continue;
        match_count++;
        counted_any |= counted;
        if (first_choice < 0)
          first_choice = combination;
      end
      if (match_count == 0) begin
        fail($sformatf("%s: trailer flags overflow %b timeout %b late %b fit no outcome of the columns (counted may %b, absent may %b)",
                       where, overflow_bits, timeout_bit, late_bit, counted_option, absent_option));
        for (int column = 0; column < COLUMNS; column++)
          if (!counted_option[column] || absent_option[column])
            explain(column, trigger);
      end

      // settle the records by the first fitting choice
      for (int column = 0; column < COLUMNS; column++) begin
        record_info record = candidate[column];
        bit counted;
        int removal;
        if (record == null || record.kind != RECORD_CANDIDATE)
          continue;
        counted = counted_option[column] && !absent_option[column];
        foreach (choices[position])
          if (choices[position] == column)
            counted = first_choice >= 0 ? first_choice[position] : 0;
        removal = record.stored_max();
        if (counted) begin
          record.kind = RECORD_COUNTED;
          foreach (record.hits[index])
            if (record.hits[index].status == HIT_MAYBE)
              record.hits[index].status = HIT_DROPPED;
          lanes[column].mark_seen_stored();
          trigger.counted[column] = 1;
          trigger.words[column] = lanes[column].seen_count();
          schedule_read(column, trigger.end_time, removal);
        end else begin
          record.kind = RECORD_LATE;
          if (record.dropped_maybe || counted_any[column])
            add(late_records, 0, 1);
          else
            count_event(late_records, REG_LATE_RECORDS, record.p_min, record.p_max);
          raise_flag(FLAG_LATE_RECORD, !(record.dropped_maybe || counted_any[column]));
          discard_words(record, trigger.end_time);
        end
        schedule_record_done(column, record.p_max + POINTER_SYNC);
      end
      trigger.delivered = 1;
      entry_free_min(trigger, trigger.counted == trigger.enable ? trigger.alloc_min : trigger.timeout_min);

      // table-full flag
      full_rule = trigger.lost || trigger.maybe_missing ? 2 : table_full_rule(trigger);
      if (full_rule == 0 && full_bit)
        fail($sformatf("%s: table-full flag set, but the table cannot have been full", where));
      if (full_rule == 1 && !full_bit)
        fail($sformatf("%s: table-full flag clear, but %0d older entries held the table while it waited", where, EVENT_DEPTH));

      // flags and tallies
      if (timeout_bit) begin
        frames_timed_out++;
        raise_flag(FLAG_TIMEOUT, 1);
      end
      if (late_bit)
        frames_late++;
      if (full_bit)
        frames_table_full++;
      if (overflow_bits != 0)
        frames_overflow++;
    endfunction

    // 0: must be clear, 1: must be set, 2: either
    function int table_full_rule(trigger_info trigger);
      int live_high = 0;
      int live_low = 0;
      realtime moment = trigger.t_trig + ALLOCATE_MAX;
      trigger_info previous = previous_entry(trigger, 1);
      realtime since = previous != null ? previous.alloc_min : trigger.t_trig;
      for (int position = trigger.position - 1; position >= 0; position--) begin
        trigger_info older = delivered_list[position];
        if (older.epoch != trigger.epoch)
          break;
        if (older.free_max > since)
          live_high++;
        if (older.alloc_max <= moment && older.free_min > moment)
          live_low++;
        if (trigger.position - position > 3 * EVENT_DEPTH)
          break;
      end
      if (live_low >= EVENT_DEPTH)
        return 1;
      if (live_high < EVENT_DEPTH)
        return 0;
      return 2;
    endfunction

    //------------------------------------------------------------------
    // End of run
    //------------------------------------------------------------------

    // Classify every record whose entry has been delivered
    function void refresh(realtime now);
      trigger_info newest;
      if (delivered_list.size() == 0)
        return;
      newest = delivered_list[$];
      for (int column = 0; column < COLUMNS; column++)
        classify(column, newest.number, newest.epoch, now);
    endfunction

    // Triggers still without a frame that must have one
    function int outstanding();
      int count = 0;
      for (int index = next_frame; index < triggers.size(); index++)
        if (!triggers[index].maybe_missing)
          count++;
      return count;
    endfunction

    function void final_checks(realtime now);
      refresh(now);
      for (int index = next_frame; index < triggers.size(); index++)
        if (!triggers[index].maybe_missing)
          fail($sformatf("trigger %0d (tag %0d) sampled at %0t never produced a frame", triggers[index].number,
                         triggers[index].number[7:0], triggers[index].t_trig));
      if (frame_bytes.size() > 0)
        fail("a frame was still open at the end of the run");
    endfunction

    function void summary();
      $display("model: %0d triggers, %0d frames (%0d lost, %0d timed out, %0d with late records, %0d table full, %0d overflow), %0d cut short, %0d hits",
               triggers.size(), frames_complete, frames_lost, frames_timed_out, frames_late, frames_table_full,
               frames_overflow, frames_truncated, hits_delivered);
    endfunction
  endclass

endpackage
