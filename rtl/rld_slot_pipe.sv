module rld_slot_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic issue,
  input  logic output_slot,
  input  logic last,
  input  logic half,
  output logic ring_read,
  output logic ring_half,
  output logic result_valid,
  output logic result_last,
  output logic result_half
);

  // stage i is loaded at edge E(i-1): the ring read leaves at E12, the result arrives at E23
  localparam int RING_STAGE = 13;
  localparam int RESULT_STAGE = 24;

  logic [RESULT_STAGE:0] output_stage;
  logic [RESULT_STAGE:0] last_stage;
  logic [RESULT_STAGE:0] half_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_stage <= '0;
    end else if (flush) begin
      output_stage <= '0;
    end else begin
      output_stage <= {output_stage[RESULT_STAGE-1:0], issue & output_slot};
    end
  end

  always_ff @(posedge clk) begin
    last_stage <= {last_stage[RESULT_STAGE-1:0], last};
    half_stage <= {half_stage[RESULT_STAGE-1:0], half};
  end

  assign ring_read = output_stage[RING_STAGE];
  assign ring_half = half_stage[RING_STAGE];
  assign result_valid = output_stage[RESULT_STAGE];
  assign result_last = last_stage[RESULT_STAGE];
  assign result_half = half_stage[RESULT_STAGE];

endmodule
