module bmap_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        push,
  input  logic [17:0] push_entry,
  output logic        ready,

  input  logic        pop,
  output logic        head_valid,
  output logic [17:0] head_entry
);

  logic [17:0] entries [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fill;
  logic [2:0]  next_fill;
  logic        do_pop;

  assign fill = write_pointer - read_pointer;
  assign head_valid = fill != 3'd0;
  assign head_entry = entries[read_pointer[1:0]];
  assign do_pop = pop & head_valid;
  assign next_fill = fill + 3'(push) - 3'(do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(do_pop);
      ready <= core_ready & (next_fill != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[1:0]] <= push_entry;
    end
  end

endmodule
