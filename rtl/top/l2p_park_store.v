// Park store memories
`default_nettype none

module l2p_park_store (
    input  wire         clk,
    input  wire         rst_n,

    // one access a cycle, applied to both memories at the next edge
    input  wire         access_valid,
    input  wire         access_write,
    input  wire         access_link,
    input  wire [7:0]   access_slot,
    input  wire [7:0]   write_link,
    input  wire [108:0] write_request,

    // last word read
    output wire [7:0]   read_link,
    output wire [108:0] read_request
);

    reg         enable_q;
    reg         write_q;
    reg         read_q;
    reg         link_q;
    reg  [7:0]  address_q;
    reg  [63:0] low_data_q;
    reg  [52:0] high_data_q;
    reg  [63:0] low_read_q;
    reg  [52:0] high_read_q;
    wire [63:0] low_rdata;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] high_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // register the access in front of both memories
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
            read_q   <= 1'b0;
            link_q   <= 1'b0;
        end else begin
            enable_q <= access_valid;
            write_q  <= access_valid & access_write;
            read_q   <= access_valid & ~access_write;
            link_q   <= access_valid & access_write & access_link;
        end
    end

    always @(posedge clk) begin
        address_q   <= access_slot;
        low_data_q  <= write_request[63:0];
        high_data_q <= {write_link, write_request[108:64]};
    end

    // request bits 63:0, left alone by a write of the link only
    l2p_sram_256x64 u_low (
        .clk    (clk),
        .enable (enable_q & ~link_q),
        .write  (write_q & ~link_q),
        .read   (read_q),
        .addr   (address_q),
        .wdata  (low_data_q),
        .wmask  ({64{1'b1}}),
        .rdata  (low_rdata)
    );

    // link and request bits 108:64, upper 11 bits unused
    l2p_sram_256x64 u_high (
        .clk    (clk),
        .enable (enable_q),
        .write  (write_q),
        .read   (read_q),
        .addr   (address_q),
        .wdata  ({11'd0, high_data_q}),
        .wmask  ({11'd0, 8'hff, {45{~link_q}}}),
        .rdata  (high_rdata)
    );

    // capture read data with nothing in front, it is held until the next read
    always @(posedge clk) begin
        low_read_q  <= low_rdata;
        high_read_q <= high_rdata[52:0];
    end

    assign read_request = {high_read_q[44:0], low_read_q};
    assign read_link    = high_read_q[52:45];

endmodule

`default_nettype wire
