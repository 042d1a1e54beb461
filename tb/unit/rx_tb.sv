// ============================================================================
// rx_tb.sv
// Receive side unit testbench at three bank counts
// ============================================================================

module TB;

  logic [2:0] done;
  int         errors [3];

  rx_harness #(.NUM_BANKS(3)) u_three (.done(done[0]), .errors(errors[0]));
  rx_harness #(.NUM_BANKS(4)) u_four  (.done(done[1]), .errors(errors[1]));
  rx_harness #(.NUM_BANKS(6)) u_six   (.done(done[2]), .errors(errors[2]));

  initial begin
    wait (&done);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("RX UNIT PASS");
    end else begin
      $error("RX UNIT FAIL with %0d errors", errors[0] + errors[1] + errors[2]);
    end
    $finish;
  end

endmodule
