// Register FIFO

module mxe_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 12,
  parameter int PTR_BITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              write,
  input  logic [WIDTH-1:0]  write_data,

  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  input  logic              advance,
  output logic [PTR_BITS:0] used
);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [PTR_BITS-1:0]         write_ptr_q;
  logic [PTR_BITS-1:0]         read_ptr_q;
  logic                        write_lap_q;
  logic                        read_lap_q;
  logic                        read_last;
  logic [PTR_BITS-1:0]         read_ptr_next;

  // Store each entry on its own clock, which runs only as the entry is written. The entries are a packed
  // array, so that writes from the separate clocks stay registers and are not read as one memory.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    mxe_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((write && write_ptr_q == PTR_BITS'(i)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= write_data;
    end
  end

  // The lap bits tell a full FIFO from an empty one, so the fill level comes from the pointers
  // alone and the late advance only selects the next read pointer.
  assign read_last = read_ptr_q == PTR_BITS'(DEPTH - 1);
  assign read_ptr_next = read_last ? '0 : read_ptr_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      write_lap_q <= 1'b0;
      read_ptr_q <= '0;
      read_lap_q <= 1'b0;
    end else begin
      if (write) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
        write_lap_q <= write_lap_q ^ (write_ptr_q == PTR_BITS'(DEPTH - 1));
      end
      if (advance && head_valid) begin
        read_ptr_q <= read_ptr_next;
        read_lap_q <= read_lap_q ^ read_last;
      end
    end
  end

  assign head_valid = write_ptr_q != read_ptr_q || write_lap_q != read_lap_q;
  assign used = (write_lap_q == read_lap_q) ? (PTR_BITS + 1)'(write_ptr_q - read_ptr_q)
                                            : (PTR_BITS + 1)'(DEPTH) + write_ptr_q - read_ptr_q;

  // select the head, entry 0 for the pointer codes past the last entry
  always_comb begin
    head_data = entry_q[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_BITS'(i))
        head_data = entry_q[i];
    end
  end

endmodule
