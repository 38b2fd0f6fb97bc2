// ============================================================================
// detector_cursor.v    Coded-bit position walker over the puncturing pattern
// ============================================================================

module detector_cursor (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       restart,
    input  wire       step,
    input  wire       backward,
    input  wire [2:0] rate,
    input  wire [9:0] couples,
    output wire       bit0_pad,
    output wire [1:0] bit0_field,
    output wire       bit0_new,
    output wire       bit1_pad,
    output wire [1:0] bit1_field,
    output wire       bit1_new,
    output wire       read,
    output wire [8:0] read_couple
);

    // Field codes follow the byte order of a DEX word
    localparam FIELD_A  = 2'd0;
    localparam FIELD_B  = 2'd1;
    localparam FIELD_Y1 = 2'd2;
    localparam FIELD_Y2 = 2'd3;

    // ------------------------------------------------------------------------
    // Puncturing pattern
    // ------------------------------------------------------------------------

    function [2:0] last_phase;
        input [2:0] code;
        begin
            case (code)
                3'd1:    last_phase = 3'd1;
                3'd2:    last_phase = 3'd2;
                3'd3:    last_phase = 3'd3;
                3'd4:    last_phase = 3'd5;
                default: last_phase = 3'd0;
            endcase
        end
    endfunction

    // Rate 1/2 sends no parity of couple 0, so that 512 couples fill the
    // symbol bank exactly behind the reference symbol
    function keeps_y1;
        input [2:0] code;
        input [2:0] phase;
        input       first;
        begin
            keeps_y1 = (phase == 3'd0) && !((code == 3'd0) && first);
        end
    endfunction

    function keeps_y2;
        input [2:0] code;
        input [2:0] phase;
        input       first;
        begin
            case (code)
                3'd0:    keeps_y2 = !first;
                3'd1:    keeps_y2 = (phase == 3'd1);
                3'd2:    keeps_y2 = (phase == 3'd1);
                3'd3:    keeps_y2 = (phase == 3'd2);
                3'd4:    keeps_y2 = (phase == 3'd3);
                default: keeps_y2 = 1'b0;
            endcase
        end
    endfunction

    // Index of the last kept bit of a couple (1, 2 or 3)
    function [1:0] last_bit;
        input [2:0] code;
        input [2:0] phase;
        input       first;
        begin
            last_bit = 2'd1 + {1'b0, keeps_y1(code, phase, first)} + {1'b0, keeps_y2(code, phase, first)};
        end
    endfunction

    function [1:0] field_of;
        input [2:0] code;
        input [2:0] phase;
        input [1:0] position;
        input       first;
        begin
            case (position)
                2'd0:    field_of = FIELD_A;
                2'd1:    field_of = FIELD_B;
                2'd2:    field_of = keeps_y1(code, phase, first) ? FIELD_Y1 : FIELD_Y2;
                default: field_of = FIELD_Y2;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Position state
    // ------------------------------------------------------------------------

    // Position (couple, phase, index); couple equal to N marks the padding.
    // It restarts only with a pass, so the backward walk starts where the
    // forward walk ended, after the padding bits. The reference symbol comes
    // ahead of couple 0 and holds the position for one forward step.
    reg [9:0] couple;
    reg [2:0] phase;
    reg [1:0] position;
    reg       reference;

    wire [2:0] final_phase;

    assign final_phase = last_phase(rate);

    // Neighbouring couples and their padding tests, ahead of the selection
    wire [9:0] couple_plus1;
    wire [9:0] couple_plus2;
    wire [9:0] couple_minus1;
    wire [9:0] couple_minus2;
    wire       pad_here;
    wire       pad_plus1;
    wire       pad_minus1;
    wire       pad_minus2;
    wire       first_here;
    wire       at_start;

    assign couple_plus1  = couple + 10'd1;
    assign couple_plus2  = couple + 10'd2;
    assign couple_minus1 = couple - 10'd1;
    assign couple_minus2 = couple - 10'd2;
    assign pad_here      = (couple == couples);
    assign pad_plus1     = (couple_plus1 == couples);
    assign pad_minus1    = (couple_minus1 == couples);
    assign pad_minus2    = (couple_minus2 == couples);
    assign first_here    = (couple == 10'd0);
    assign at_start      = first_here && (position == 2'd0);

    // ------------------------------------------------------------------------
    // Forward walk: the two bits at and after the position
    // ------------------------------------------------------------------------

    wire       forward0_pad;
    wire       forward0_end;
    wire [9:0] forward1_couple;
    wire [2:0] forward1_phase;
    wire [1:0] forward1_position;
    wire       forward1_first;
    wire       forward1_pad;
    wire       forward1_end;
    wire [9:0] forward2_couple;
    wire [2:0] forward2_phase;
    wire [1:0] forward2_position;

    assign forward0_pad = pad_here;
    assign forward0_end = !forward0_pad && (position == last_bit(rate, phase, first_here));

    assign forward1_couple   = forward0_end ? couple_plus1 : couple;
    assign forward1_phase    = !forward0_end ? phase : (phase == final_phase) ? 3'd0 : phase + 3'd1;
    assign forward1_position = forward0_end ? 2'd0 : position + 2'd1;
    assign forward1_first    = !forward0_end && first_here;

    assign forward1_pad = forward0_end ? pad_plus1 : pad_here;
    assign forward1_end = !forward1_pad && (forward1_position == last_bit(rate, forward1_phase, forward1_first));

    assign forward2_couple   = !forward1_end ? forward1_couple : forward0_end ? couple_plus2 : couple_plus1;
    assign forward2_phase    = !forward1_end ? forward1_phase : (forward1_phase == final_phase) ? 3'd0 : forward1_phase + 3'd1;
    assign forward2_position = forward1_end ? 2'd0 : forward1_position + 2'd1;

    wire forward0_starts;
    wire forward1_starts;

    assign forward0_starts = !forward0_pad && (position == 2'd0);
    assign forward1_starts = !forward1_pad && (forward1_position == 2'd0);

    // ------------------------------------------------------------------------
    // Backward walk: the two bits before the position
    // ------------------------------------------------------------------------

    wire       backward1_wrap;
    wire [9:0] backward1_couple;
    wire [2:0] backward1_phase;
    wire       backward1_first;
    wire [1:0] backward1_position;
    wire       backward1_pad;
    wire       backward0_wrap;
    wire [9:0] backward0_couple;
    wire [2:0] backward0_phase;
    wire       backward0_first;
    wire [1:0] backward0_position;
    wire       backward0_pad;

    assign backward1_wrap     = (position == 2'd0);
    assign backward1_couple   = backward1_wrap ? couple_minus1 : couple;
    assign backward1_phase    = !backward1_wrap ? phase : (phase == 3'd0) ? final_phase : phase - 3'd1;
    assign backward1_first    = backward1_wrap ? (couple == 10'd1) : first_here;
    assign backward1_position = backward1_wrap ? last_bit(rate, backward1_phase, backward1_first) : position - 2'd1;
    assign backward1_pad      = at_start || (backward1_wrap ? pad_minus1 : pad_here);

    assign backward0_wrap     = (backward1_position == 2'd0);
    assign backward0_couple   = !backward0_wrap ? backward1_couple : backward1_wrap ? couple_minus2 : couple_minus1;
    assign backward0_phase    = !backward0_wrap ? backward1_phase : (backward1_phase == 3'd0) ? final_phase : backward1_phase - 3'd1;
    assign backward0_first    = !backward0_wrap ? backward1_first : backward1_wrap ? (couple == 10'd2) : (couple == 10'd1);
    assign backward0_position = backward0_wrap ? last_bit(rate, backward0_phase, backward0_first) : backward1_position - 2'd1;
    assign backward0_pad      = at_start || (!backward0_wrap ? backward1_pad : backward1_wrap ? pad_minus2 : pad_minus1);

    wire backward1_enters;
    wire backward0_enters;

    assign backward1_enters = !backward1_pad && (backward1_position == last_bit(rate, backward1_phase, backward1_first));
    assign backward0_enters = !backward0_pad && (backward0_position == last_bit(rate, backward0_phase, backward0_first));

    // ------------------------------------------------------------------------
    // Bit information of the next symbol
    // ------------------------------------------------------------------------

    // A new couple starts (forward) or is entered (backward) at most once per symbol
    assign bit0_pad   = backward ? backward0_pad : (reference || forward0_pad);
    assign bit1_pad   = backward ? backward1_pad : (reference || forward1_pad);
    assign bit0_field = backward ? field_of(rate, backward0_phase, backward0_position, backward0_first) : field_of(rate, phase, position, first_here);
    assign bit1_field = backward ? field_of(rate, backward1_phase, backward1_position, backward1_first) : field_of(rate, forward1_phase, forward1_position, forward1_first);

    assign read        = backward ? (backward1_enters || backward0_enters) : (!reference && (forward0_starts || forward1_starts));
    assign read_couple = backward ? (backward1_enters ? backward1_couple[8:0] : backward0_couple[8:0])
                                  : (forward0_starts ? couple[8:0] : forward1_couple[8:0]);

    assign bit0_new = backward ? read : (!reference && forward0_starts);
    assign bit1_new = backward ? backward1_enters : read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            couple    <= 10'd0;
            phase     <= 3'd0;
            position  <= 2'd0;
            reference <= 1'b1;
        end else if (restart) begin
            couple    <= 10'd0;
            phase     <= 3'd0;
            position  <= 2'd0;
            reference <= 1'b1;
        end else if (step && backward) begin
            couple   <= backward0_couple;
            phase    <= backward0_phase;
            position <= backward0_position;
        end else if (step && reference) begin
            reference <= 1'b0;
        end else if (step) begin
            couple   <= forward2_couple;
            phase    <= forward2_phase;
            position <= forward2_position;
        end
    end

endmodule
