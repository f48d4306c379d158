// ============================================================================
// result_queue.v  Four-entry result queue with a registered head
// ============================================================================

module result_queue (
    input  wire        clk,
    input  wire        rst,

    input  wire        main_valid,
    input  wire [31:0] main_data,
    input  wire [4:0]  main_flags,
    input  wire [4:0]  main_tag,
    input  wire [2:0]  main_core,
    output wire        main_taken,

    input  wire        div_valid,
    input  wire [31:0] div_data,
    input  wire [4:0]  div_flags,
    input  wire [4:0]  div_tag,
    input  wire [2:0]  div_core,
    output wire        div_taken,

    input  wire        pop,
    output reg         head_valid,
    output wire [31:0] head_data,
    output wire [4:0]  head_flags,
    output wire [4:0]  head_tag,
    output wire [2:0]  head_core,

    output reg  [2:0]  free_count
);

    // The head is a register of its own and the other three entries form a
    // circular buffer behind it. Buffer writes never depend on pop, so out_pop
    // only selects the next head and steps the read pointer and count.
    localparam WIDTH = 45;

    reg  [WIDTH-1:0] head_entry;
    reg  [WIDTH-1:0] buffer [0:2];
    reg  [1:0]       read_pointer;
    reg  [1:0]       buffer_count;

    // ------------------------------------------------------------------------
    // Write grants
    // ------------------------------------------------------------------------
    // Grants use registered state only and ignore this cycle's pop
    wire [2:0] entry_count;

    assign entry_count = {2'b00, head_valid} + {1'b0, buffer_count};
    assign main_taken  = main_valid & entry_count != 3'd4;
    assign div_taken   = div_valid & (main_taken ? entry_count < 3'd3 : entry_count != 3'd4);

    always @(*) begin
        free_count = 3'd4 - entry_count;
    end

    // ------------------------------------------------------------------------
    // Writes in arrival order
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] main_entry;
    wire [WIDTH-1:0] div_entry;
    wire [WIDTH-1:0] first_entry;
    wire             first_write;
    wire             second_write;

    assign main_entry   = {main_data, main_flags, main_tag, main_core};
    assign div_entry    = {div_data, div_flags, div_tag, div_core};
    assign first_entry  = main_taken ? main_entry : div_entry;
    assign first_write  = main_taken | div_taken;
    assign second_write = main_taken & div_taken;

    // ------------------------------------------------------------------------
    // Buffer writes
    // ------------------------------------------------------------------------
    // With the head empty the first write goes to the head and only the
    // second reaches the buffer.
    wire [1:0]       buffer_writes;
    wire [WIDTH-1:0] slot_entry;
    reg  [1:0]       write_pointer;
    reg  [1:0]       write_pointer_next;

    assign buffer_writes = head_valid ? {1'b0, first_write} + {1'b0, second_write} : {1'b0, second_write};
    assign slot_entry    = head_valid ? first_entry : div_entry;

    always @(*) begin
        case ({read_pointer, buffer_count})
            4'b00_00, 4'b01_10, 4'b10_01: write_pointer = 2'd0;
            4'b00_01, 4'b01_00, 4'b10_10: write_pointer = 2'd1;
            default:                      write_pointer = 2'd2;
        endcase
        write_pointer_next = write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
    end

    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 3; slot = slot + 1) begin
            if (buffer_writes != 2'd0 && write_pointer == slot[1:0])
                buffer[slot] <= slot_entry;
            else if (buffer_writes == 2'd2 && write_pointer_next == slot[1:0])
                buffer[slot] <= div_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Head, read pointer and count
    // ------------------------------------------------------------------------
    // On a pop the head takes the oldest buffered entry, which is this cycle's
    // first write when the buffer was empty. That write also landed in the
    // buffer slot at the read pointer, and stepping the pointer drops it.
    wire [1:0]       buffered;
    wire [WIDTH-1:0] oldest_entry;
    wire [1:0]       read_pointer_step;

    // Pointer value 3 never occurs; it reads slot 2 so the mux has no X arm
    reg [WIDTH-1:0] read_entry;

    always @(*) begin
        case (read_pointer)
            2'd0:    read_entry = buffer[0];
            2'd1:    read_entry = buffer[1];
            default: read_entry = buffer[2];
        endcase
    end

    assign buffered          = buffer_count + buffer_writes;
    assign oldest_entry      = buffer_count != 2'd0 ? read_entry : first_entry;
    assign read_pointer_step = read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;

    // Next state without a pop
    wire             keep_valid;
    wire [WIDTH-1:0] keep_entry;

    assign keep_valid = head_valid | first_write;
    assign keep_entry = head_valid ? head_entry : first_entry;

    // Next state with a pop
    wire       shift_valid;
    wire [1:0] shift_pointer;
    wire [1:0] shift_count;

    assign shift_valid   = buffered != 2'd0;
    assign shift_pointer = shift_valid ? read_pointer_step : read_pointer;
    assign shift_count   = shift_valid ? buffered - 2'd1 : 2'd0;

    always @(posedge clk) begin
        if (rst) begin
            head_valid   <= 1'b0;
            read_pointer <= 2'd0;
            buffer_count <= 2'd0;
        end else if (pop) begin
            head_valid   <= shift_valid;
            read_pointer <= shift_pointer;
            buffer_count <= shift_count;
        end else begin
            head_valid   <= keep_valid;
            buffer_count <= buffered;
        end
    end

    always @(posedge clk) begin
        if (pop)
            head_entry <= oldest_entry;
        else
            head_entry <= keep_entry;
    end

    assign head_data  = head_entry[44:13];
    assign head_flags = head_entry[12:8];
    assign head_tag   = head_entry[7:3];
    assign head_core  = head_entry[2:0];

endmodule
