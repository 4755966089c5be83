// ============================================================================
// r_address.v : bank and offset of an R entry
// ============================================================================
module r_address (
    input  wire [4:0] row,
    input  wire [4:0] column,
    output reg  [2:0] bank,
    output wire [5:0] offset
);

    // Offset of the column's first entry within its bank
    reg [5:0] base;

    always @(*) begin
        case (column)
            5'd0:    base = 6'd0;
            5'd1:    base = 6'd0;
            5'd2:    base = 6'd0;
            5'd3:    base = 6'd0;
            5'd4:    base = 6'd0;
            5'd5:    base = 6'd0;
            5'd6:    base = 6'd1;
            5'd7:    base = 6'd2;
            5'd8:    base = 6'd3;
            5'd9:    base = 6'd4;
            5'd10:   base = 6'd5;
            5'd11:   base = 6'd6;
            5'd12:   base = 6'd8;
            5'd13:   base = 6'd10;
            5'd14:   base = 6'd12;
            5'd15:   base = 6'd14;
            5'd16:   base = 6'd16;
            5'd17:   base = 6'd18;
            5'd18:   base = 6'd21;
            5'd19:   base = 6'd24;
            5'd20:   base = 6'd27;
            5'd21:   base = 6'd30;
            5'd22:   base = 6'd33;
            5'd23:   base = 6'd36;
            default: base = 6'd40;
        endcase
    end

    always @(*) begin
        case (column)
            5'd0, 5'd6, 5'd12, 5'd18: bank = 3'd0;
            5'd1, 5'd7, 5'd13, 5'd19: bank = 3'd1;
            5'd2, 5'd8, 5'd14, 5'd20: bank = 3'd2;
            5'd3, 5'd9, 5'd15, 5'd21: bank = 3'd3;
            5'd4, 5'd10, 5'd16, 5'd22: bank = 3'd4;
            5'd5, 5'd11, 5'd17, 5'd23: bank = 3'd5;
            default: bank = 3'd0;
        endcase
    end

    assign offset = base + {1'b0, row};

endmodule
