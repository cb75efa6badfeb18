module rld_tap_feeder
  import rld_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 flush,
  input  logic                                 issue,
  input  logic [4:0]                           row,
  input  logic [GROUP_W-1:0]                   group,
  input  logic [2:0]                           plane,
  input  logic [6:0]                           planes_inside,
  input  logic [7:0][63:0]                     read_data,
  output logic [LANES-1:0]                     tap_valid,
  output logic [LANES-1:0][4:0]                tap_row,
  output logic [LANES-1:0][GROUP_W-1:0]        tap_group,
  output logic [LANES-1:0][TAPS*PIXEL_W-1:0]   taps
);

  localparam int SOURCES = 8 * GROUPS_PER_BEAT;

  // slot issued, then SRAM sample
  logic [1:0] valid_early;
  logic [1:0][4:0] row_early;
  logic [1:0][GROUP_W-1:0] group_early;
  logic [1:0][2:0] oldest_early;
  logic [1:0][6:0] inside_early;

  // selects at the read data register, one set per lane
  logic [LANES-1:0] valid_read;
  logic [LANES-1:0][4:0] row_read;
  logic [LANES-1:0][GROUP_W-1:0] group_read;
  logic [LANES-1:0][TAPS-1:0][SOURCES-1:0] select;
  logic [TAPS-1:0][SOURCES-1:0] select_next;
  logic half_early;

  logic [LANES-1:0][TAPS-1:0][PIXEL_W-1:0] taps_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_early <= '0;
      valid_read <= '0;
      tap_valid <= '0;
    end else if (flush) begin
      valid_early <= '0;
      valid_read <= '0;
      tap_valid <= '0;
    end else begin
      valid_early <= {valid_early[0], issue};
      valid_read <= {LANES{valid_early[1]}};
      tap_valid <= valid_read;
    end
  end

  // tap t holds plane P-7+t, which sits in W((P+1+t) mod 8)
  always_ff @(posedge clk) begin
    row_early <= {row_early[0], row};
    group_early <= {group_early[0], group};
    oldest_early <= {oldest_early[0], plane + 3'd1};
    inside_early <= {inside_early[0], planes_inside};
  end

  assign half_early = (GROUPS_PER_BEAT == 1) ? 1'b0 : group_early[1][0];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      for (int k = 0; k < 8; k++) begin
        for (int h = 0; h < GROUPS_PER_BEAT; h++) begin
          select_next[t][k*GROUPS_PER_BEAT+h] = inside_early[1][t]
                                               && oldest_early[1] + 3'(t) == 3'(k)
                                               && 32'(half_early) == h;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] <= select_next;
      row_read[lane] <= row_early[1];
      group_read[lane] <= group_early[1];
    end
  end

  // rotate to tap order, planes outside the brick read as zero
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        taps_next[lane][t] = '0;
        for (int k = 0; k < 8; k++) begin
          for (int h = 0; h < GROUPS_PER_BEAT; h++) begin
            if (select[lane][t][k*GROUPS_PER_BEAT+h]) begin
              taps_next[lane][t] = taps_next[lane][t]
                                   | read_data[k][(LANES*h+lane)*PIXEL_W +: PIXEL_W];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid_read[lane]) begin
        taps[lane] <= taps_next[lane];
        tap_row[lane] <= row_read[lane];
        tap_group[lane] <= group_read[lane];
      end
    end
  end

endmodule
