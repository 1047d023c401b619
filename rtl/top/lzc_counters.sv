// Event counters of the core domain, read through the counter snapshot.
module lzc_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,

    // EVENTS
    input  wire         beat_taken,
    input  wire         chunk_taken,
    input  wire         framing_error,
    input  wire         beat_sent,
    input  wire [4:0]   beat_bytes,
    input  wire         block_sent,
    input  wire [1:0]   block_kind,      // 0 compressed, 1 lane late, 2 lane overflow
    input  wire         cycles_valid,
    input  wire         cycles_last,
    input  wire [12:0]  cycles_value,

    // {LANE_CYCLES_MAX, LANE_CYCLES_LAST, FRAMING_ERRORS, BYTES_OUT, BYTES_IN,
    //  STORED_OVERFLOW, STORED_TIMEOUT, CHUNKS_COMPRESSED, CHUNKS_IN}
    output wire [287:0] counters
);

    reg [31:0] chunks_in;
    reg [31:0] chunks_compressed;
    reg [31:0] stored_timeout;
    reg [31:0] stored_overflow;
    reg [31:0] bytes_in;
    reg [31:0] bytes_out;
    reg [31:0] framing_errors;
    reg [12:0] cycles_last_chunk;
    reg [12:0] cycles_most;
    reg [12:0] cycles_running;
    reg        cycles_first;
    reg        cycles_update;

    function [31:0] bump;
        input [31:0] count;
        begin
            bump = (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
        end
    endfunction

    // A clear in the cycle of an event wins, and the event is lost.
    always @(posedge clk) begin
        if (reset | clear) begin
            chunks_in         <= 32'd0;
            chunks_compressed <= 32'd0;
            stored_timeout    <= 32'd0;
            stored_overflow   <= 32'd0;
            bytes_in          <= 32'd0;
            bytes_out         <= 32'd0;
            framing_errors    <= 32'd0;
        end else begin
            if (chunk_taken)
                chunks_in <= bump(chunks_in);
            if (block_sent & (block_kind == 2'd0))
                chunks_compressed <= bump(chunks_compressed);
            if (block_sent & (block_kind == 2'd1))
                stored_timeout <= bump(stored_timeout);
            if (block_sent & (block_kind == 2'd2))
                stored_overflow <= bump(stored_overflow);
            if (beat_taken)
                bytes_in <= bytes_in + 32'd16;
            if (beat_sent)
                bytes_out <= bytes_out + {27'd0, beat_bytes};
            if (framing_error)
                framing_errors <= bump(framing_errors);
        end
    end

    // LANE CYCLES
    // The lanes' counts arrive one a cycle after each deadline.
    wire [12:0] cycles_next = (cycles_first | (cycles_value > cycles_running)) ? cycles_value : cycles_running;

    always @(posedge clk) begin
        if (reset) begin
            cycles_first  <= 1'b1;
            cycles_update <= 1'b0;
        end else begin
            cycles_update <= cycles_valid & cycles_last;
            if (cycles_valid)
                cycles_first <= cycles_last;
        end
        if (cycles_valid)
            cycles_running <= cycles_next;
    end

    always @(posedge clk) begin
        if (reset | clear) begin
            cycles_last_chunk <= 13'd0;
            cycles_most       <= 13'd0;
        end else if (cycles_update) begin
            cycles_last_chunk <= cycles_running;
            if (cycles_running > cycles_most)
                cycles_most <= cycles_running;
        end
    end

    assign counters = {19'd0, cycles_most, 19'd0, cycles_last_chunk, framing_errors, bytes_out, bytes_in,
                       stored_overflow, stored_timeout, chunks_compressed, chunks_in};

endmodule
