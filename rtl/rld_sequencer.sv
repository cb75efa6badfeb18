module rld_sequencer
  import rld_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               abort,
  input  logic [10:0]        depth,

  input  logic               window_valid,
  input  logic [63:0]        window_data,
  input  logic               window_last,
  output logic               window_take,
  output logic               window_drain,

  input  logic               companion_valid,
  input  logic [63:0]        companion_data,
  input  logic               companion_last,
  output logic               companion_take,
  output logic               companion_drain,

  input  logic               credit_return,

  output logic               slot_issue,
  output logic [4:0]         slot_row,
  output logic [GROUP_W-1:0] slot_group,
  output logic [2:0]         slot_plane,
  output logic [6:0]         slot_planes_inside,
  output logic               slot_output,
  output logic               slot_last,
  output logic               window_write,
  output logic [7:0]         window_address,
  output logic [63:0]        window_write_data,
  output logic               ring_write,
  output logic [1:0]         ring_index,
  output logic [7:0]         ring_address,
  output logic [63:0]        ring_write_data,

  output logic               window_error,
  output logic               companion_error
);

  localparam int BEAT_SHIFT = $clog2(GROUPS_PER_BEAT);
  localparam int LAST_GROUP = GROUPS_PER_ROW - 1;
  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  // slot positions that switch phases: the slot before output group 0,
  // the slot before companion word 0 is taken, and the brick's last slot
  localparam logic [GROUP_W-1:0] OUTPUT_GROUP = GROUP_W'(X_REACH - 1);
  localparam logic [GROUP_W-1:0] COMPANION_GROUP = GROUP_W'(GROUPS_PER_ROW - GROUPS_PER_BEAT - 1);

  logic running;
  logic [10:0] plane;
  logic [4:0] row;
  logic [GROUP_W-1:0] group;
  logic [6:0] planes_inside;
  logic window_plane;
  logic window_ended;
  logic output_phase;
  logic companion_started;
  logic companion_done;
  logic companion_ended;
  logic [10:0] companion_plane;
  logic [7:0] companion_word;
  logic [CREDIT_W-1:0] credits;

  logic first_slot;
  logic [2:0] beat;
  logic row_end;
  logic plane_end;
  logic last_window_plane;
  logic last_window_word;
  logic last_companion_word;
  logic at_output_start;
  logic at_companion_start;
  logic at_last_slot;
  logic needs_window;
  logic companion_slot;
  logic needs_companion;
  logic needs_credit;
  logic credit_take;
  logic credit_returned;

  // slot position
  assign beat = 3'(group >> BEAT_SHIFT);
  assign first_slot = (BEAT_SHIFT == 0) || (group[0] == 1'b0);
  assign row_end = group == GROUP_W'(LAST_GROUP);
  assign plane_end = row_end && row == 5'd31;
  assign last_window_plane = plane + 11'd1 == depth;
  assign last_window_word = last_window_plane && row == 5'd31 && beat == 3'd7;
  assign last_companion_word = companion_plane + 11'd1 == depth && companion_word == 8'd255;
  assign at_output_start = plane == 11'd4 && row == 5'd3 && group == OUTPUT_GROUP;
  assign at_companion_start = plane == 11'd1 && row == 5'd31 && group == COMPANION_GROUP;
  assign at_last_slot = plane == depth + 11'd4 && row == 5'd3 && group == OUTPUT_GROUP;

  // issue
  assign needs_window = first_slot && window_plane && !window_ended;
  assign companion_slot = first_slot && companion_started && !companion_done;
  assign needs_companion = companion_slot && !companion_ended;
  assign needs_credit = first_slot && output_phase;

  assign slot_issue = running && !abort
                      && (!needs_window || window_valid)
                      && (!needs_companion || companion_valid)
                      && (!needs_credit || credits != '0);

  assign window_take = slot_issue && needs_window;
  assign companion_take = slot_issue && needs_companion;
  assign credit_take = slot_issue && needs_credit;
  assign window_drain = window_take && last_window_word && !window_last;
  assign companion_drain = companion_take && last_companion_word && !companion_last;

  // slot contents
  assign slot_row = row;
  assign slot_group = group;
  assign slot_plane = plane[2:0];
  assign slot_planes_inside = planes_inside;
  assign slot_output = output_phase;
  assign slot_last = at_last_slot;
  assign window_write = first_slot && window_plane;
  assign window_address = {row, beat};
  assign window_write_data = window_ended ? 64'd0 : window_data;
  assign ring_write = slot_issue && companion_slot;
  assign ring_index = companion_plane[1:0];
  assign ring_address = companion_word;
  assign ring_write_data = companion_ended ? 64'd0 : companion_data;

  // sweep counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      plane <= '0;
      row <= '0;
      group <= '0;
      planes_inside <= '0;
      window_plane <= 1'b0;
      output_phase <= 1'b0;
      companion_started <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      plane <= '0;
      row <= '0;
      group <= '0;
      planes_inside <= '0;
      window_plane <= 1'b1;
      output_phase <= 1'b0;
      companion_started <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (slot_issue) begin
      group <= group + GROUP_W'(1);
      if (row_end) begin
        row <= row + 5'd1;
      end
      if (plane_end) begin
        plane <= plane + 11'd1;
        planes_inside <= {window_plane, planes_inside[6:1]};
        window_plane <= window_plane && !last_window_plane;
      end
      if (at_output_start) begin
        output_phase <= 1'b1;
      end
      if (at_companion_start) begin
        companion_started <= 1'b1;
      end
      if (at_last_slot) begin
        running <= 1'b0;
      end
    end
  end

  // companion words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      companion_plane <= '0;
      companion_word <= '0;
      companion_done <= 1'b0;
    end else if (start) begin
      companion_plane <= '0;
      companion_word <= '0;
      companion_done <= 1'b0;
    end else if (ring_write) begin
      companion_word <= companion_word + 8'd1;
      if (companion_word == 8'd255) begin
        companion_plane <= companion_plane + 11'd1;
      end
      if (last_companion_word) begin
        companion_done <= 1'b1;
      end
    end
  end

  // early and late tlast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ended <= 1'b0;
      companion_ended <= 1'b0;
      window_error <= 1'b0;
      companion_error <= 1'b0;
    end else if (start) begin
      window_ended <= 1'b0;
      companion_ended <= 1'b0;
      window_error <= 1'b0;
      companion_error <= 1'b0;
    end else begin
      if (window_take && window_last && !last_window_word) begin
        window_ended <= 1'b1;
        window_error <= 1'b1;
      end
      if (window_drain) begin
        window_error <= 1'b1;
      end
      if (companion_take && companion_last && !last_companion_word) begin
        companion_ended <= 1'b1;
        companion_error <= 1'b1;
      end
      if (companion_drain) begin
        companion_error <= 1'b1;
      end
    end
  end

  // output credits; the return is registered because it comes late from
  // out_tready, and the round trip of 27 cycles still fits in 32 credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= credit_return;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(FIFO_DEPTH);
    end else if (start) begin
      credits <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(credit_take) + CREDIT_W'(credit_returned);
    end
  end

endmodule
