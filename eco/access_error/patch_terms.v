// the two changed register inputs of release 2.3, from nets of the routed base
module access_error_terms (
    input  wire [6:0] cmd_addr,
    input  wire       cmd_read,
    input  wire       start_ready,
    input  wire       events7_next,
    input  wire       version_select,
    input  wire       read_select,
    input  wire       answer8_select,
    output wire       events7_d,
    output wire       answer8_select_d
);

    reg writable;

    // CTRL, EVENTS, 0x05 to 0x0E, CODE_EN0 to CODE_EN3, 0x18 to 0x1F, TMPL_ADDR, TMPL_D0 to TMPL_D3, TRK_ADDR
    always @(*) begin
        case (cmd_addr)
            7'h02, 7'h04, 7'h05, 7'h06, 7'h07: writable = 1'b1;
            7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E: writable = 1'b1;
            7'h14, 7'h15, 7'h16, 7'h17: writable = 1'b1;
            7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F: writable = 1'b1;
            7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h28: writable = 1'b1;
            default: writable = 1'b0;
        endcase
    end

    // a write that lands nowhere sets ACCESS_ERROR
    assign events7_d = events7_next | (start_ready & !cmd_read & !writable);

    // VERSION bit 8 on a plain read of address 0x01. The read data register's D is !((A1 | A2) & B1), with
    // the tracker SRAM's data on A2, so the term enters at B1: D = !(A1 | A2) | !B1 | term, the base's D with
    // the term ORed in
    assign answer8_select_d = answer8_select & !(version_select & read_select);

endmodule
