// AHB-Lite register file with no wait states.
module lzc_ahb_regs #(
    parameter LANES = 8
) (
    input  wire         ahb_hclk,
    input  wire         ahb_hresetn,
    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // REGISTERS
    output reg  [3:0]   skip_shift,
    output wire         clear_write,
    input  wire         status_ready,
    input  wire [287:0] snapshot
);

    localparam IDENTITY = 32'h4C5A_4331;

    // ADDRESS PHASE
    // hsize is not used, since every access is taken as 32 bits.
    reg       data_write;
    reg [5:0] data_word;

    wire taken = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always @(posedge ahb_hclk) begin
        if (!ahb_hresetn) begin
            data_write <= 1'b0;
            data_word  <= 6'd0;
        end else begin
            data_write <= taken & ahb_hwrite;
            if (taken)
                data_word <= ahb_haddr[7:2];
        end
    end

    // DATA PHASE
    always @(posedge ahb_hclk) begin
        if (!ahb_hresetn)
            skip_shift <= 4'd5;
        else if (data_write & (data_word == 6'h02))
            skip_shift <= ahb_hwdata[3:0];
    end

    assign clear_write = data_write & (data_word == 6'h03) & ahb_hwdata[0];

    always @(*) begin
        case (data_word)
            6'h00:   ahb_hrdata = IDENTITY;
            6'h01:   ahb_hrdata = LANES;
            6'h02:   ahb_hrdata = {28'd0, skip_shift};
            6'h04:   ahb_hrdata = {31'd0, status_ready};
            6'h08:   ahb_hrdata = snapshot[31:0];
            6'h09:   ahb_hrdata = snapshot[63:32];
            6'h0A:   ahb_hrdata = snapshot[95:64];
            6'h0B:   ahb_hrdata = snapshot[127:96];
            6'h0C:   ahb_hrdata = snapshot[159:128];
            6'h0D:   ahb_hrdata = snapshot[191:160];
            6'h0E:   ahb_hrdata = snapshot[223:192];
            6'h0F:   ahb_hrdata = snapshot[255:224];
            6'h10:   ahb_hrdata = snapshot[287:256];
            default: ahb_hrdata = 32'd0;
        endcase
    end

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

endmodule
