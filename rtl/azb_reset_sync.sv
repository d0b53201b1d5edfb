// Reset synchronizer that asserts at once and releases on the clock.
module azb_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic capture;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      capture <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_n <= capture;
    end
  end

  // Scan tests drive the reset straight from the pin.
  assign rst_n_sync = test_mode ? rst_n_pin : release_n;

endmodule
