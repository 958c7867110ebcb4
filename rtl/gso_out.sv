// Partition output register
module gso_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         gather_valid,
  input  logic [127:0] gather_data,
  input  logic [3:0]   gather_keep,
  input  logic         gather_eop,
  output logic         out_take,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_keep,
  output logic         out_eop,
  input  logic         out_ready,
  output logic         idle
);

  localparam logic [2:0] CREDITS = 3'(gso_pkg::OUTPUT_STAGE_DEPTH);

  logic       reset_held;
  logic       out_ready_q;
  logic       credit_return;
  logic [2:0] credit;
  logic [2:0] credit_d;
  logic       credit_available;

  // Capture the credit pin without logic in front
  always_ff @(posedge clk) begin
    out_ready_q <= out_ready;
  end

  // Ignore the capture of the reset's last edge too, since its credit was returned by the reset
  always_ff @(posedge clk) begin
    reset_held <= reset;
  end

  assign credit_return = out_ready_q & ~reset & ~reset_held;

  // Send while the top's output stage has room
  assign out_take = gather_valid & credit_available;
  assign credit_d = credit - 3'(out_take) + 3'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDITS;
      credit_available <= 1'b1;
    end else begin
      credit <= credit_d;
      credit_available <= credit_d != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data <= gather_data;
      out_keep <= gather_keep;
      out_eop <= gather_eop;
    end
  end

  // Report the output as drained only once the top's output stage has returned every credit
  assign idle = ~out_valid & (credit == CREDITS);

endmodule
