// Receiver of one hit link. It assembles 32-bit words from eight nibbles, classifies each word by its frame
// bits, and keeps one open event: hits go to the data FIFO and the end-of-event word writes the event's record
// to the status FIFO. Out of step, it waits for the frame bit to rise after a low cycle. Each error is reported
// as a toggle, which the register file counts in the core domain.
module hit_rx
  import roc_pkg::*;
(
  input  logic        clk_bunch,
  input  logic        dp_bunch_rst_n,
  input  logic        bunch_rst_n,
  input  logic [3:0]  hit_data,
  input  logic        hit_frame,
  input  logic        column_enable,
  input  logic        hold_errors,

  output logic        data_wr_en,
  output logic [31:0] data_wr_data,
  input  logic        data_wr_full,

  output logic        status_wr_en,
  output logic [15:0] status_wr_data,
  input  logic        status_wr_full,

  output logic        framing_toggle,
  output logic        dropped_hit_toggle,
  output logic        tag_error_toggle,
  output logic        event_dropped_toggle
);

  // Input registers
  // These sample the pads on every edge, also in reset, so that the first cycle after
  // reset already knows whether the frame bit was low before it.
  logic [3:0] data_q;
  logic       frame_q;
  logic       frame_prev;

  always_ff @(posedge clk_bunch) begin
    data_q     <= hit_data;
    frame_q    <= hit_frame;
    frame_prev <= frame_q;
  end

  // Word assembly
  // data_wr_data doubles as the shift register. It holds a complete word in the cycle
  // after the eighth nibble, which is the cycle in which data_wr_en is high.
  logic       in_step;
  logic       in_word;
  logic [2:0] nibble_index;
  logic       frame_all_high;
  logic       frame_all_low;
  logic       word_start;
  logic       word_end;
  logic       is_hit;
  logic       is_end_of_event;
  logic [7:0] word_tag;

  assign word_start = column_enable && !in_word && frame_q && (in_step || !frame_prev);
  assign word_end = column_enable && in_word && nibble_index == 3'd7;
  assign is_hit = frame_all_low && !frame_q;
  assign is_end_of_event = frame_all_high && frame_q;
  assign word_tag = data_wr_data[27:20];

  always_ff @(posedge clk_bunch) begin
    data_wr_data <= {data_wr_data[27:0], data_q};
  end

  always_ff @(posedge clk_bunch or negedge dp_bunch_rst_n) begin
    if (!dp_bunch_rst_n) begin
      in_step        <= 1'b0;
      in_word        <= 1'b0;
      nibble_index   <= 3'd0;
      frame_all_high <= 1'b0;
      frame_all_low  <= 1'b0;
    end else if (!column_enable) begin
      in_step <= 1'b0;
      in_word <= 1'b0;
    end else if (word_start) begin
      in_step        <= 1'b1;
      in_word        <= 1'b1;
      nibble_index   <= 3'd1;
      frame_all_high <= 1'b1;
      frame_all_low  <= 1'b1;
    end else if (in_word) begin
      nibble_index   <= nibble_index + 3'd1;
      frame_all_high <= frame_all_high && frame_q;
      frame_all_low  <= frame_all_low && !frame_q;
      if (word_end) begin
        in_word <= 1'b0;
        in_step <= is_hit || is_end_of_event;
      end
    end
  end

  // Event state
  // admitted is cleared when the status FIFO had no room before the event's first word,
  // and then every word of the event is dropped and no record is written.
  logic       event_open;
  logic       admitted;
  logic [7:0] open_tag;
  logic [6:0] stored;
  logic       overflow;
  logic       first_word;
  logic       room;
  logic       tag_match;
  logic       below_limit;
  logic       store_hit;
  logic       drop_hit;
  logic       tag_error;
  logic       write_record;
  logic       drop_event;
  logic       close_on_disable;

  assign first_word = !event_open;
  assign room = !status_wr_full;
  assign tag_match = first_word || word_tag == open_tag;
  assign below_limit = first_word || stored != 7'(MAX_HITS);
  assign store_hit = word_end && is_hit && tag_match && (first_word ? room : admitted)
                     && below_limit && !data_wr_full;
  assign drop_hit = word_end && is_hit && tag_match && !store_hit;
  assign tag_error = word_end && (is_hit || is_end_of_event) && !tag_match;
  assign drop_event = word_end && (is_hit || is_end_of_event) && first_word && !room;
  assign close_on_disable = !column_enable && event_open && admitted;
  assign write_record = close_on_disable
                        || (word_end && is_end_of_event && (first_word ? room : admitted));

  always_ff @(posedge clk_bunch or negedge dp_bunch_rst_n) begin
    if (!dp_bunch_rst_n) begin
      event_open <= 1'b0;
      admitted   <= 1'b0;
      stored     <= '0;
      overflow   <= 1'b0;
    end else if (!column_enable) begin
      event_open <= 1'b0;
    end else if (word_end && is_hit) begin
      if (first_word) begin
        event_open <= 1'b1;
        admitted   <= room;
        stored     <= 7'(store_hit);
        overflow   <= !store_hit;
      end else begin
        stored   <= stored + 7'(store_hit);
        overflow <= overflow || !store_hit;
      end
    end else if (word_end && is_end_of_event) begin
      event_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_bunch) begin
    if (word_end && is_hit && first_word) begin
      open_tag <= word_tag;
    end
  end

  // FIFO writes
  always_ff @(posedge clk_bunch or negedge dp_bunch_rst_n) begin
    if (!dp_bunch_rst_n) begin
      data_wr_en   <= 1'b0;
      status_wr_en <= 1'b0;
    end else begin
      data_wr_en   <= store_hit;
      status_wr_en <= write_record;
    end
  end

  always_ff @(posedge clk_bunch) begin
    if (close_on_disable) begin
      status_wr_data <= {open_tag, stored, 1'b1};
    end else if (first_word) begin
      status_wr_data <= {word_tag, 7'd0, 1'b0};
    end else begin
      status_wr_data <= {open_tag, stored, overflow || !tag_match};
    end
  end

  // Error toggles
  // These run on the chip reset and hold while the soft reset clears the receiver, so that
  // a datapath soft reset never looks like an error.
  always_ff @(posedge clk_bunch or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      framing_toggle       <= 1'b0;
      dropped_hit_toggle   <= 1'b0;
      tag_error_toggle     <= 1'b0;
      event_dropped_toggle <= 1'b0;
    end else if (!hold_errors) begin
      framing_toggle       <= framing_toggle ^ (word_end && !is_hit && !is_end_of_event);
      dropped_hit_toggle   <= dropped_hit_toggle ^ drop_hit;
      tag_error_toggle     <= tag_error_toggle ^ tag_error;
      event_dropped_toggle <= event_dropped_toggle ^ drop_event;
    end
  end

endmodule
