// Channel partition under the top's port rules, for the proof of the fit-queue bound.
module ppm_channel_fit (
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

  wire chan_idle;

  ppm_channel u_channel (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_gate  (sample_gate),
    .acq_active   (acq_active),
    .trace_valid  (),
    .trace_data   (),
    .pulse_valid  (),
    .pulse_data   (),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (),
    .cfg_ack      (),
    .chan_idle    (chan_idle),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (2'b00),
    .scan_out     ()
  );

  // PORT HISTORY
  reg acq_previous;
  reg idle_1;
  reg idle_2;
  reg idle_3;

  always @(posedge clk) begin
    acq_previous <= acq_active;
    idle_1 <= chan_idle;
    idle_2 <= idle_1;
    idle_3 <= idle_2;
  end

  // START RULE
  // The top raises acq_active only on START, which it accepts while its copy of chan_idle is 1 and no
  // acquisition runs. That copy is one register behind the port and the flag leaves two top registers,
  // so a rise at the pins in cycle p follows chan_idle = 1 in cycle p-3.
`ifndef FREE_START
  always @* begin
    if (acq_active && !acq_previous)
      assume (idle_3);
  end
`endif

`ifndef NO_HELPERS
  // HELPER INVARIANTS
  // The acquisition flag of each slot on its way from the pins to the detector, newest first
  wire [7:0] acq_stages = {u_channel.in_acq,
                           u_channel.u_fir.product_acq,
                           u_channel.u_fir.tree_acq,
                           u_channel.u_fir.round_acq,
                           u_channel.u_fir.out_acq,
                           u_channel.u_db.norm_acq,
                           u_channel.u_db.table_acq,
                           u_channel.u_db.out_acq};
  wire       start_in_flight = |(acq_stages[7:1] & ~acq_stages[6:0]);
  wire [1:0] fill = u_channel.u_queue.fill;
  wire [3:0] step = u_channel.u_engine.step;
  wire       engine_busy = u_channel.u_engine.busy;
  wire [4:0] reference_distance = u_channel.u_detect.reference_distance;
  wire [4:0] start_distance = u_channel.u_detect.start_distance;
  wire       stopped = (acq_stages == 8'd0) && !acq_previous;

  always @* begin
    assert (start_distance <= 5'd16);
    assert (reference_distance <= 5'd16);
    if (engine_busy)
      assert (u_channel.u_engine.engine_free == (step == 4'd15));
    else
      assert (u_channel.u_engine.engine_free);

    // A waiting pulse started no earlier than the load of the pulse in the engine, so at most step
    // valid slots lie behind its first sample. Only a stop, which holds the flag low until the
    // channel is idle, resets that distance.
    if (fill != 2'd0) begin
      assert (engine_busy);
      assert (!idle_1 && !idle_2 && !idle_3);
      assert (!start_in_flight);
      assert (reference_distance <= {1'b0, step} || stopped);
      if (u_channel.pulse_open)
        assert (!u_channel.u_detect.spaced || stopped);
    end
    if (engine_busy && u_channel.pulse_open && u_channel.u_detect.spaced)
      assert (start_distance <= {1'b0, step} || stopped);
  end
`endif

  // REACHABILITY
  reg queue_used = 1'b0;

  always @(posedge clk)
    if (u_channel.u_queue.fill != 2'd0)
      queue_used <= 1'b1;

  always @(posedge clk) begin
    cover (u_channel.u_queue.push);
    cover (u_channel.u_queue.pop);
    cover (u_channel.u_queue.drop);
    cover (u_channel.u_queue.fill == 2'd1 && !acq_active);
    cover (acq_active && !acq_previous && queue_used);
  end

endmodule

bind ppm_fit_queue ppm_fit_queue_bound #(.LIMIT(`FILL_LIMIT)) u_fill_bound (.*);
