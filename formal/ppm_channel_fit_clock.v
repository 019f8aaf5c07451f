// Clock and input timing of the proof: clk toggles on every step, inputs move on its rising edge.
module ppm_channel_fit_clock (
  input wire        clk,
  input wire        rst_n,
  input wire        sample_valid,
  input wire [15:0] sample_data,
  input wire        sample_gate,
  input wire        acq_active,
  input wire        cfg_sel,
  input wire        cfg_write,
  input wire [11:0] cfg_addr,
  input wire [31:0] cfg_wdata
);

  ppm_channel_fit u_fit (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_gate  (sample_gate),
    .acq_active   (acq_active),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata)
  );

  // STEPS
  reg started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  // The proof starts in reset. rst_n stays free after that, so it may assert in any step.
  always @*
    if (!started)
      assume (!rst_n);

  always @($global_clock) begin
    if (started) begin
      assume (clk != $past(clk));
      if (!$rose(clk)) begin
        assume ($stable(sample_valid));
        assume ($stable(sample_data));
        assume ($stable(sample_gate));
        assume ($stable(acq_active));
        assume ($stable(cfg_sel));
        assume ($stable(cfg_write));
        assume ($stable(cfg_addr));
        assume ($stable(cfg_wdata));
      end
    end
  end

endmodule
