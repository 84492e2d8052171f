// C/A code generator and code-rate accumulator.
// G1 and G2 hold the chip that contains the next half-chip to enter the tap
// chain, and we offer the chain the next three half-chips, since a step takes
// one to three of them. The code-rate sums for the next two advances are kept
// ready, so the step of the coming advance is known a cycle ahead for the
// stall copies.
module acq_code_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_start,

  // Own stall copy: bit 2 advance, bits 1:0 chain step (0 holds)
  input  logic [2:0]  stall,

  input  logic [9:0]  g1_init,
  input  logic [9:0]  g2_init,
  input  logic [3:0]  tap_first,
  input  logic [3:0]  tap_second,
  input  logic [23:0] code_rate,

  output logic [1:0]  next_step,
  output logic [2:0]  chain_feed
);

  // G2 tap masks, zero for a tap outside 1 to 10
  logic [9:0] tap_mask;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= 10; stage++)
      tap_mask[stage - 1] <= (4'(stage) == tap_first) ^ (4'(stage) == tap_second);
  end

  function automatic logic [9:0] shift_g1(input logic [9:0] g1);
    return {g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic [9:0] shift_g2(input logic [9:0] g2);
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  endfunction

  // Generator state
  logic [9:0] g1;
  logic [9:0] g2;
  logic       second_half;

  logic [2:0] half_position;

  assign half_position = {2'b00, second_half} + {1'b0, stall[1:0]};

  always_ff @(posedge clk) begin
    if (pass_start) begin
      g1 <= g1_init;
      g2 <= g2_init;
    end else begin
      case (half_position[2:1])
        2'd1: begin
          g1 <= shift_g1(g1);
          g2 <= shift_g2(g2);
        end
        2'd2: begin
          g1 <= shift_g1(shift_g1(g1));
          g2 <= shift_g2(shift_g2(g2));
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      second_half <= 1'b0;
    else
      second_half <= half_position[0];
  end

  // Next three half-chips
  logic chip_now;
  logic chip_next;

  assign chip_now  = g1[9] ^ (^(g2 & tap_mask));
  assign chip_next = g1[8] ^ (^(shift_g2(g2) & tap_mask));

  assign chain_feed = {chip_next, second_half ? chip_next : chip_now, chip_now};

  // Code-rate sum F + CODE_RATE for the advance after the coming one, and the
  // top bits of the sum for the coming one. Bit 25 marks a negative sum
  // (step 1) and bit 24 a carry (step 3).
  logic [1:0]  rate_carry_now;
  logic [25:0] rate_sum_after;
  logic [25:0] rate_word;
  logic [25:0] rate_base;

  assign rate_word = 26'(signed'(code_rate));
  assign rate_base = pass_start ? rate_word : rate_sum_after;

  always_ff @(posedge clk) begin
    if (pass_start || stall[2]) begin
      rate_carry_now <= rate_base[25:24];
      rate_sum_after <= {2'b00, rate_base[23:0]} + rate_word;
    end
  end

  function automatic logic [1:0] step_of(input logic [1:0] rate_carry);
    if (rate_carry[1])
      return 2'd1;
    else if (rate_carry[0])
      return 2'd3;
    else
      return 2'd2;
  endfunction

  assign next_step = stall[2] ? step_of(rate_sum_after[25:24]) : step_of(rate_carry_now);

endmodule
