// Clock muxes, the divide-by-two cfg clock and the forwarded cfg_clk_out.

module cfo_clocks (
    input  wire dsp_clk,
    input  wire mac_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire dsp_rst_n,
    input  wire cfg_rst_n,
    output wire dsp_clock,
    output wire cfg_clock,
    output wire mac_clock,
    output wire cfg_clk_out
);

  // DSP CLOCK
  cfo_clock_mux u_dsp_mux (
      .clock0(dsp_clk),
      .clock1(scan_clk),
      .select(test_mode),
      .clock (dsp_clock)
  );

  // JOINT RESET RELEASE
  wire joint_rst_n = dsp_rst_n | cfg_rst_n;
  wire joint_released;
  reg  joint_seen;

  cfo_sync u_joint_sync (
      .clk(dsp_clock),
      .d  (joint_rst_n),
      .q  (joint_released)
  );

  always @(posedge dsp_clock) begin
    joint_seen <= joint_released;
  end

  // DIVIDER
  // The divider has no reset and never stops. The release of the joint reset
  // clears it once through D, which fixes the cfg phase without a short pulse.
  reg divider;

  always @(posedge dsp_clock) begin
    if (joint_released && !joint_seen) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  wire divided_clock;

  BUFx4_ASAP7_75t_L u_divider_buffer (
      .A(divider),
      .Y(divided_clock)
  );

  // CFG CLOCK
  cfo_clock_mux u_cfg_mux (
      .clock0(divided_clock),
      .clock1(scan_clk),
      .select(test_mode),
      .clock (cfg_clock)
  );

  BUFx4_ASAP7_75t_L u_cfg_out_buffer (
      .A(cfg_clock),
      .Y(cfg_clk_out)
  );

  // MAC CLOCK
  cfo_clock_mux u_mac_mux (
      .clock0(mac_clk),
      .clock1(scan_clk),
      .select(test_mode),
      .clock (mac_clock)
  );

endmodule
