module fdec_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        in_valid,
  input  logic [2:0]  in_pair,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        in_ready,
  output logic        head_valid,
  output logic [2:0]  head_pair,
  output logic [15:0] head_i,
  output logic [15:0] head_q,
  output logic        head_loaded,
  input  logic        head_pop
);

  // head word in flops read by the buffer control, and a spare behind it
  logic        spare_valid;
  logic [2:0]  spare_pair;
  logic [15:0] spare_i;
  logic [15:0] spare_q;
  logic        accept;
  logic        pop;
  logic        head_next;
  logic        spare_next;

  assign accept = in_valid && in_ready;
  assign pop = head_pop && head_valid;

  always_comb begin
    head_next = head_valid;
    spare_next = spare_valid;
    if (pop) begin
      head_next = spare_valid || accept;
      spare_next = spare_valid && accept;
    end else if (accept) begin
      head_next = 1'b1;
      spare_next = head_valid;
    end
  end

  // occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_next;
      spare_valid <= spare_next;
      in_ready <= !hold && !(head_next && spare_next);
    end
  end

  // A flop beside the head that says it took a new word at the last edge, for a reader that copies
  // the head in every cycle. It has no reset, so that a reset just after a load still reports it.
  logic head_load;

  assign head_load = (pop && spare_valid) || (accept && (pop || !head_valid));

  always_ff @(posedge clk) begin
    head_loaded <= head_load;
  end

  // word storage
  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_pair <= spare_pair;
      head_i <= spare_i;
      head_q <= spare_q;
    end else if (head_load) begin
      head_pair <= in_pair;
      head_i <= in_i;
      head_q <= in_q;
    end
    if (accept && (pop ? spare_valid : head_valid)) begin
      spare_pair <= in_pair;
      spare_i <= in_i;
      spare_q <= in_q;
    end
  end

endmodule
