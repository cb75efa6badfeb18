module rld_stream_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        start,
  input  logic        drain,
  input  logic        take,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        closed
);

  logic [1:0][63:0] entry_data;
  logic [1:0] entry_last;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic packet_open;
  logic draining;

  logic accept;
  logic pop;
  logic [1:0] count_next;
  logic packet_open_next;

  assign accept = tvalid & tready;
  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign pop = take | (draining & head_valid);
  assign closed = !packet_open & !head_valid;

  always_comb begin
    count_next = count;
    if (accept && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  assign packet_open_next = (packet_open | start) & !(accept & tlast);

  // the free entry loads whenever tready is high, so that tvalid drives no enables
  always_ff @(posedge clk) begin
    if (tready) begin
      entry_data[write_pointer] <= tdata;
      entry_last[write_pointer] <= tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      packet_open <= 1'b0;
      tready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      packet_open <= packet_open_next;
      tready <= packet_open_next & (count_next != 2'd2);
    end
  end

  // drop beats through the packet's tlast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= (draining & !start) | drain;
    end
  end

endmodule
