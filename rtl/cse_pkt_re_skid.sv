// RE link port flops and two-entry skid buffer
module cse_pkt_re_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        re_valid,
  input  logic [39:0] re_data,
  output logic        re_ready,

  output logic        head_valid,
  output logic [39:0] head_data,
  input  logic        head_pop
);

  logic [39:0] entry0_data;
  logic [39:0] entry1_data;
  logic [1:0]  entry_valid;
  logic        write_pointer;
  logic        read_pointer;
  logic        accept;
  logic [1:0]  fill;
  logic [1:0]  fill_after_pop;
  logic        ready_next;

  assign accept = re_valid & re_ready;

  // Entry data
  always_ff @(posedge clk) begin
    if (accept && !write_pointer) begin
      entry0_data <= re_data;
    end
    if (accept && write_pointer) begin
      entry1_data <= re_data;
    end
  end

  // Pointers and valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept && (write_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (head_pop && (read_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  assign head_valid = read_pointer ? entry_valid[1] : entry_valid[0];
  assign head_data  = read_pointer ? entry1_data : entry0_data;

  // Ready
  // The next ready counts the beat that the present ready may still bring in,
  // and never looks at re_valid. A ready that falls one cycle late therefore
  // always finds a free entry for the beat that was already on its way.
  assign fill           = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign fill_after_pop = fill - {1'b0, head_pop};
  assign ready_next     = (fill_after_pop == 2'd0) || ((fill_after_pop == 2'd1) && !re_ready);

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      re_ready <= 1'b0;
    end else begin
      re_ready <= ready_next;
    end
  end

endmodule
