// Configuration and status registers
`default_nettype none

module l2p_config #(
    parameter MISS_ENTRIES = 32
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        execute,
    input  wire [31:0] number,
    input  wire [31:0] value,
    output wire [31:0] read_data,
    output wire [7:0]  status,

    // events to count
    input  wire [2:0]  hits,
    input  wire        miss,
    input  wire        writeback,

    input  wire [7:0]  entries_used,
    input  wire [8:0]  parked_used,
    input  wire        stray
);

localparam REG_ID = 8'h00;
localparam REG_GEOMETRY = 8'h01;
localparam REG_HITS = 8'h02;
localparam REG_MISSES = 8'h03;
localparam REG_WRITEBACKS = 8'h04;
localparam REG_OCCUPANCY = 8'h05;

localparam STATUS_OK = 8'h00;
localparam STATUS_BAD_REGISTER = 8'h81;

// The low byte counts the revision (0x31 in releases 1.0 and 1.1, 0x32 in 1.2)
localparam [31:0] ID_VALUE = 32'h4C325033;
localparam [7:0]  ENTRIES = MISS_ENTRIES;

reg  [31:0] hit_count;
reg  [31:0] miss_count;
reg  [31:0] writeback_count;
reg  [31:0] selected;
reg         stray_fill;
wire [7:0]  index;
wire        write;
wire        exists;
wire        read_only;
wire        allowed;

assign index = number[7:0];
assign write = number[31];
assign exists = (number[30:8] == 23'd0) & (index <= REG_OCCUPANCY);
assign read_only = (index == REG_ID) | (index == REG_GEOMETRY) | (index == REG_OCCUPANCY);
assign allowed = exists & ~(write & read_only);

// Read the register as it was before this request
always @(*) begin
    case (index)
        REG_ID: selected = ID_VALUE;
        REG_GEOMETRY: selected = {16'd256, 8'd4, ENTRIES};
        REG_HITS: selected = hit_count;
        REG_MISSES: selected = miss_count;
        REG_WRITEBACKS: selected = writeback_count;
        REG_OCCUPANCY: selected = {stray_fill, 6'd0, parked_used, 8'd0, entries_used};
        default: selected = 32'd0;
    endcase
end

assign read_data = exists ? selected : 32'd0;
assign status = allowed ? STATUS_OK : STATUS_BAD_REGISTER;

// Register the counted events
// Bank responses come straight from the partition pins and the write-back take
// from be_wb_ready, so each is registered before it reaches a 32-bit adder. A
// count therefore lands one cycle after its event.
reg [2:0] hits_q;
reg       writeback_q;

always @(posedge clk) begin
    if (!rst_n) begin
        hits_q <= 3'd0;
        writeback_q <= 1'b0;
    end else begin
        hits_q <= hits;
        writeback_q <= writeback;
    end
end

// Count, and let a write win over a count in the same cycle
always @(posedge clk) begin
    if (!rst_n) begin
        hit_count <= 32'd0;
    end else if (execute & write & allowed & (index == REG_HITS)) begin
        hit_count <= value;
    end else begin
        hit_count <= hit_count + {29'd0, hits_q};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        miss_count <= 32'd0;
    end else if (execute & write & allowed & (index == REG_MISSES)) begin
        miss_count <= value;
    end else if (miss) begin
        miss_count <= miss_count + 32'd1;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        writeback_count <= 32'd0;
    end else if (execute & write & allowed & (index == REG_WRITEBACKS)) begin
        writeback_count <= value;
    end else if (writeback_q) begin
        writeback_count <= writeback_count + 32'd1;
    end
end

// STRAY_FILL: set by every dropped fill, cleared by a read of OCCUPANCY that
// is answered OK. A fill dropped at the same edge as that read wins, so the
// bit stays set for the next read.
wire occupancy_read = execute & ~write & allowed & (index == REG_OCCUPANCY);

always @(posedge clk) begin
    if (!rst_n) begin
        stray_fill <= 1'b0;
    end else if (stray) begin
        stray_fill <= 1'b1;
    end else if (occupancy_read) begin
        stray_fill <= 1'b0;
    end
end

endmodule

`default_nettype wire
