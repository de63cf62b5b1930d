// ----------------------------------------------------------------------
// bpa_desc_table.v
// Pool descriptor table with two request ports
// ----------------------------------------------------------------------

module bpa_desc_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Configuration port
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [63:0] cfg_wr_data,
    output wire        cfg_grant,
    output wire        cfg_rsp_valid,

    // Refill port, reads only
    input  wire        dma_req,
    input  wire [7:0]  dma_addr,
    output wire        dma_grant,
    output wire        dma_rsp_valid,

    output wire [63:0] rd_data
);

    // Alternate when both ask
    reg dma_last;

    assign cfg_grant = cfg_req & (~dma_req | dma_last);
    assign dma_grant = dma_req & ~cfg_grant;

    always @(posedge clk) begin
        if (!rst_n)
            dma_last <= 1'b0;
        else if (cfg_req & dma_req)
            dma_last <= dma_grant;
    end

    // ==================================================================
    // Registered SRAM inputs
    // ==================================================================

    reg        ram_enable;
    reg        ram_write;
    reg [7:0]  ram_addr;
    reg [63:0] ram_wr_data;
    wire       wr_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= cfg_grant | dma_grant;
            ram_write  <= cfg_grant & cfg_write;
        end
    end

    always @(posedge clk) begin
        if (cfg_grant | dma_grant)
            ram_addr <= cfg_grant ? cfg_addr : dma_addr;
    end

    bpa_clock_gate u_wr_gate (
        .clk         (clk),
        .enable      ((cfg_grant & cfg_write) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    always @(posedge wr_clk) begin
        ram_wr_data <= cfg_wr_data;
    end

    wire [63:0] ram_rd_data;

    bpa_ram_desc u_ram (
        .clk     (clk),
        .enable  (ram_enable),
        .write   (ram_write),
        .addr    (ram_addr),
        .wr_data (ram_wr_data),
        .rd_data (ram_rd_data)
    );

    // ==================================================================
    // Read data, three cycles after the grant
    // ==================================================================

    reg [1:0]  read_port_1;
    reg [1:0]  read_port_2;
    reg [1:0]  read_port_3;
    reg [63:0] rd_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_port_1 <= 2'd0;
            read_port_2 <= 2'd0;
            read_port_3 <= 2'd0;
        end else begin
            read_port_1 <= {dma_grant, cfg_grant & ~cfg_write};
            read_port_2 <= read_port_1;
            read_port_3 <= read_port_2;
        end
    end

    always @(posedge clk) begin
        if (|read_port_2)
            rd_data_q <= ram_rd_data;
    end

    assign cfg_rsp_valid = read_port_3[0];
    assign dma_rsp_valid = read_port_3[1];
    assign rd_data       = rd_data_q;

endmodule
