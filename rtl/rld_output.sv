module rld_output
  import rld_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,
  input  logic                            result_valid,
  input  logic                            result_last,
  input  logic                            result_half,
  input  logic [LANES-1:0][PIXEL_W-1:0]   result_pixel,
  output logic [63:0]                     out_tdata,
  output logic                            out_tvalid,
  input  logic                            out_tready,
  output logic                            out_tlast,
  output logic                            credit_return,
  output logic                            idle
);

  localparam int FILL_W = $clog2(FIFO_DEPTH + 1);
  localparam int SLICE = LANES * PIXEL_W;

  logic [63:0] beat_data;
  logic beat_valid;
  logic beat_last;
  logic beat_complete;

  logic [FIFO_DEPTH-1:0][64:0] entry;
  logic [FIFO_DEPTH-1:0] write_slot;
  logic [FIFO_DEPTH-1:0] read_slot;
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_when_taken;
  logic [FILL_W-1:0] fill_when_held;
  logic [64:0] head;
  logic packet_open;

  logic free;
  logic empty;
  logic from_fifo;
  logic bypass;
  logic close;
  logic load;
  logic [64:0] load_value;

  // lanes assembled into a beat, half by half at two lanes
  assign beat_complete = result_valid && (GROUPS_PER_BEAT == 1 || result_half);

  always_ff @(posedge clk) begin
    for (int h = 0; h < GROUPS_PER_BEAT; h++) begin
      if (result_valid && (GROUPS_PER_BEAT == 1 || 32'(result_half) == h)) begin
        beat_data[h*SLICE +: SLICE] <= result_pixel;
      end
    end
    if (beat_complete) begin
      beat_last <= result_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_complete && !flush;
    end
  end

  // fifo, falls through into the port register when empty
  assign free = !out_tvalid || out_tready;
  assign empty = fill == '0;
  assign from_fifo = !flush && free && !empty;
  assign bypass = !flush && free && empty && beat_valid;
  assign close = flush && free && packet_open;
  assign load = from_fifo || bypass || close;
  assign credit_return = from_fifo || bypass;

  // every beat is written and a bypassed one is read in the same cycle,
  // so that only the read side waits for out_tready
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (beat_valid && write_slot[i]) begin
        entry[i] <= {beat_last, beat_data};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_slot[i]) begin
        head = head | entry[i];
      end
    end
  end

  // out_tready arrives late, so the fill is formed for both of its values
  assign fill_when_taken = (empty || beat_valid) ? fill : fill - FILL_W'(1);
  assign fill_when_held = out_tvalid ? fill + FILL_W'(beat_valid) : fill_when_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= FIFO_DEPTH'(1);
      read_slot <= FIFO_DEPTH'(1);
      fill <= '0;
    end else if (flush) begin
      write_slot <= FIFO_DEPTH'(1);
      read_slot <= FIFO_DEPTH'(1);
      fill <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
      end
      if (credit_return) begin
        read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
      end
      fill <= out_tready ? fill_when_taken : fill_when_held;
    end
  end

  // port register; an abort closes an open packet with one zero beat.
  // the value is chosen without out_tready, which only enables the load
  always_comb begin
    if (flush) begin
      load_value = {1'b1, 64'd0};
    end else if (!empty) begin
      load_value = head;
    end else begin
      load_value = {beat_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_tdata <= load_value[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      out_tvalid <= load || !free;
      if (load) begin
        out_tlast <= load_value[64];
        packet_open <= !load_value[64];
      end
    end
  end

  assign idle = !out_tvalid && !packet_open;

endmodule
