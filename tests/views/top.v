// Test top that holds the block as a hard macro, for its timing model.
module masbate_top (
    cfg_clk_out,
    cfg_rst_n,
    dsp_clk,
    dsp_rst_n,
    m_axis_tdata,
    m_axis_tlast,
    m_axis_tuser,
    m_axis_tvalid,
    mac_clk,
    mac_grant_data,
    mac_grant_ready,
    mac_grant_valid,
    mac_rst_n,
    s_axil_araddr,
    s_axil_arready,
    s_axil_arvalid,
    s_axil_awaddr,
    s_axil_awready,
    s_axil_awvalid,
    s_axil_bready,
    s_axil_bresp,
    s_axil_bvalid,
    s_axil_rdata,
    s_axil_rready,
    s_axil_rresp,
    s_axil_rvalid,
    s_axil_wdata,
    s_axil_wready,
    s_axil_wstrb,
    s_axil_wvalid,
    s_axis_tdata,
    s_axis_tready,
    s_axis_tuser,
    s_axis_tvalid,
    scan_clk,
    scan_en,
    scan_in,
    scan_out,
    test_mode
);
    output cfg_clk_out;
    input cfg_rst_n;
    input dsp_clk;
    input dsp_rst_n;
    output [127:0] m_axis_tdata;
    output m_axis_tlast;
    output [24:0] m_axis_tuser;
    output m_axis_tvalid;
    input mac_clk;
    input [63:0] mac_grant_data;
    output mac_grant_ready;
    input mac_grant_valid;
    input mac_rst_n;
    input [7:0] s_axil_araddr;
    output s_axil_arready;
    input s_axil_arvalid;
    input [7:0] s_axil_awaddr;
    output s_axil_awready;
    input s_axil_awvalid;
    input s_axil_bready;
    output [1:0] s_axil_bresp;
    output s_axil_bvalid;
    output [31:0] s_axil_rdata;
    input s_axil_rready;
    output [1:0] s_axil_rresp;
    output s_axil_rvalid;
    input [31:0] s_axil_wdata;
    output s_axil_wready;
    input [3:0] s_axil_wstrb;
    input s_axil_wvalid;
    input [127:0] s_axis_tdata;
    output s_axis_tready;
    input [4:0] s_axis_tuser;
    input s_axis_tvalid;
    input scan_clk;
    input scan_en;
    input [15:0] scan_in;
    output [15:0] scan_out;
    input test_mode;

    masbate_cfo u_block (
        .cfg_clk_out(cfg_clk_out),
        .cfg_rst_n(cfg_rst_n),
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_rst_n),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tvalid(m_axis_tvalid),
        .mac_clk(mac_clk),
        .mac_grant_data(mac_grant_data),
        .mac_grant_ready(mac_grant_ready),
        .mac_grant_valid(mac_grant_valid),
        .mac_rst_n(mac_rst_n),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arready(s_axil_arready),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awready(s_axil_awready),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rready(s_axil_rready),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wready(s_axil_wready),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tready(s_axis_tready),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .test_mode(test_mode)
    );
endmodule
