// ============================================================================
// detector.v    Phase-trellis max-log APP detector
// ============================================================================

module detector #(
    parameter PHASE_STATES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [9:0]  cfg_n,
    input  wire [2:0]  cfg_rate,
    input  wire [9:0]  cfg_beats,
    input  wire [5:0]  cfg_pen,
    input  wire        first_iter,
    input  wire        dir,
    input  wire [9:0]  loaded_beats,
    input  wire        load_open,
    input  wire        yield_request,
    output reg         busy,
    output reg         abandoned,
    output reg         bwd_active,
    output reg  [8:0]  bwd_next_addr,
    output reg         sym_rd_en,
    output reg  [8:0]  sym_rd_addr,
    input  wire [31:0] sym_rd_data,
    output reg         xdd_rd_en,
    output reg  [8:0]  xdd_rd_addr,
    input  wire [31:0] xdd_rd_data,
    output wire        dex_wr_en,
    output wire [8:0]  dex_wr_addr,
    output wire [31:0] dex_wr_data,
    output reg         fmd_en,
    output reg         fmd_we,
    output reg  [8:0]  fmd_addr,
    output reg  [63:0] fmd_wdata,
    input  wire [63:0] fmd_rdata
);

    localparam P    = PHASE_STATES;
    localparam HALF = PHASE_STATES / 2;

    // Pipeline stages of a symbol, counted from its read request
    localparam READ_STAGE    = 3;
    localparam SELECT_STAGE  = 4;
    localparam BRANCH_STAGE  = 6;
    localparam TRELLIS_STAGE = 7;
    localparam OUTPUT_STAGE  = 10;
    localparam PACK_STAGE    = 12;

    localparam IDLE     = 3'd0;
    localparam FORWARD  = 3'd1;
    localparam GAP      = 3'd2;
    localparam BACKWARD = 3'd3;
    localparam DRAIN    = 3'd4;
    localparam ABANDON  = 3'd5;

    // ------------------------------------------------------------------------
    // Pass configuration
    // ------------------------------------------------------------------------

    reg [9:0] couples;
    reg [2:0] rate;
    reg [9:0] beats;
    reg [5:0] penalty;
    reg       skip_priors;
    reg       direction;

    wire launch;

    assign launch = start && !busy;

    wire config_clk;

    clock_gate u_cg_config (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    always @(posedge config_clk) begin
        couples     <= cfg_n;
        rate        <= cfg_rate;
        beats       <= cfg_beats;
        penalty     <= cfg_pen;
        skip_priors <= first_iter;
        direction   <= dir;
    end

    // ------------------------------------------------------------------------
    // Symbol issue
    // ------------------------------------------------------------------------

    reg [2:0] phase;
    reg [9:0] issue_beat;
    reg       issue_second;
    reg [1:0] gap_count;
    reg       finishing;

    wire [9:0] last_beat;
    wire       forward_wait;
    wire       issue_forward;
    wire       issue_backward;
    wire       issue;
    wire       beat_done;
    wire       enter_backward;
    wire       yield_now;
    wire       pipeline_empty;
    wire [8:0] issue_address;

    assign last_beat      = beats - 10'd1;
    assign forward_wait   = !issue_second && load_open && (issue_beat >= loaded_beats);
    assign issue_forward  = (phase == FORWARD) && !forward_wait;
    assign issue_backward = (phase == BACKWARD);
    assign issue          = issue_forward || issue_backward;
    assign beat_done      = issue && issue_second;
    assign enter_backward = (phase == GAP) && (gap_count == 2'd2);
    assign yield_now      = (phase == FORWARD) && forward_wait && yield_request;
    assign issue_address  = direction ? 9'd511 - issue_beat[8:0] : issue_beat[8:0];

    wire       cursor_bit0_pad;
    wire [1:0] cursor_bit0_field;
    wire       cursor_bit0_new;
    wire       cursor_bit1_pad;
    wire [1:0] cursor_bit1_field;
    wire       cursor_bit1_new;
    wire       cursor_read;
    wire [8:0] cursor_read_couple;

    detector_cursor u_cursor (
        .clk         (clk),
        .rst_n       (rst_n),
        .restart     (launch),
        .step        (issue),
        .backward    (issue_backward),
        .rate        (rate),
        .couples     (couples),
        .bit0_pad    (cursor_bit0_pad),
        .bit0_field  (cursor_bit0_field),
        .bit0_new    (cursor_bit0_new),
        .bit1_pad    (cursor_bit1_pad),
        .bit1_field  (cursor_bit1_field),
        .bit1_new    (cursor_bit1_new),
        .read        (cursor_read),
        .read_couple (cursor_read_couple)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= IDLE;
            busy         <= 1'b0;
            abandoned    <= 1'b0;
            issue_beat   <= 10'd0;
            issue_second <= 1'b0;
            gap_count    <= 2'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase        <= FORWARD;
                        busy         <= 1'b1;
                        abandoned    <= 1'b0;
                        issue_beat   <= 10'd0;
                        issue_second <= 1'b0;
                    end
                end

                FORWARD: begin
                    if (issue) begin
                        issue_second <= !issue_second;
                    end
                    if (yield_now) begin
                        phase <= ABANDON;
                    end else if (beat_done && (issue_beat == last_beat)) begin
                        phase     <= GAP;
                        gap_count <= 2'd0;
                    end else if (beat_done) begin
                        issue_beat <= issue_beat + 10'd1;
                    end
                end

                // Lets the last forward metric write reach FMD before its read
                GAP: begin
                    gap_count <= gap_count + 2'd1;
                    if (enter_backward) begin
                        phase <= BACKWARD;
                    end
                end

                BACKWARD: begin
                    issue_second <= !issue_second;
                    if (beat_done && (issue_beat == 10'd0)) begin
                        phase <= DRAIN;
                    end else if (beat_done) begin
                        issue_beat <= issue_beat - 10'd1;
                    end
                end

                // Busy falls in the cycle after the last DEX write is presented
                DRAIN: begin
                    if (finishing) begin
                        phase <= IDLE;
                        busy  <= 1'b0;
                    end
                end

                // A yielded first pass issues nothing more. Its forward
                // metric writes are scratch, so busy falls once they and
                // the reads in flight have left the pipeline.
                ABANDON: begin
                    if (pipeline_empty) begin
                        phase     <= IDLE;
                        busy      <= 1'b0;
                        abandoned <= 1'b1;
                    end
                end

                default: begin
                    phase <= IDLE;
                    busy  <= 1'b0;
                end
            endcase
        end
    end

    // Backward read position for the loader of the next burst
    // After the read of beat 0 the position stays on its address until busy falls
    wire [8:0] final_address;
    wire [8:0] following_address;

    assign final_address     = direction ? 9'd511 : 9'd0;
    assign following_address = direction ? sym_rd_addr + 9'd1 : sym_rd_addr - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bwd_active    <= 1'b0;
            bwd_next_addr <= 9'd0;
        end else if (enter_backward) begin
            bwd_active    <= 1'b1;
            bwd_next_addr <= issue_address;
        end else if (finishing) begin
            bwd_active <= 1'b0;
        end else if (bwd_active && sym_rd_en && (sym_rd_addr != final_address)) begin
            bwd_next_addr <= following_address;
        end
    end

    // Symbol and prior requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_rd_en   <= 1'b0;
            sym_rd_addr <= 9'd0;
            xdd_rd_en   <= 1'b0;
            xdd_rd_addr <= 9'd0;
        end else begin
            sym_rd_en <= issue && !issue_second;
            xdd_rd_en <= issue && cursor_read && !skip_priors;
            if (issue && !issue_second) begin
                sym_rd_addr <= issue_address;
            end
            if (issue && cursor_read) begin
                xdd_rd_addr <= cursor_read_couple;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol tokens along the pipeline
    // ------------------------------------------------------------------------

    // Odd symbol index; first and last symbol of the backward pass
    reg [PACK_STAGE:0]     token_valid;
    reg [PACK_STAGE:0]     token_backward;
    reg [OUTPUT_STAGE-1:0] token_odd;
    reg [TRELLIS_STAGE:0]  token_first;
    reg [PACK_STAGE:0]     token_last;

    // Pad flag and field of both bits; prior read and word choice per bit.
    // Six and three bits per stage, stage 0 in the lowest bits.
    reg [6*PACK_STAGE+5:0]   token_bits;
    reg [3*SELECT_STAGE+2:0] token_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid    <= {(PACK_STAGE+1){1'b0}};
            token_backward <= {(PACK_STAGE+1){1'b0}};
            token_last     <= {(PACK_STAGE+1){1'b0}};
            token_first    <= {(TRELLIS_STAGE+1){1'b0}};
            token_odd      <= {OUTPUT_STAGE{1'b0}};
            finishing      <= 1'b0;
        end else begin
            token_valid    <= {token_valid[PACK_STAGE-1:0], issue};
            token_backward <= {token_backward[PACK_STAGE-1:0], issue_backward};
            token_last     <= {token_last[PACK_STAGE-1:0], issue_backward && issue_second && (issue_beat == 10'd0)};
            token_first    <= {token_first[TRELLIS_STAGE-1:0], issue_backward && !issue_second && (issue_beat == last_beat)};
            token_odd      <= {token_odd[OUTPUT_STAGE-2:0], issue_second ^ issue_backward};
            finishing      <= token_valid[PACK_STAGE] && token_last[PACK_STAGE];
        end
    end

    assign pipeline_empty = token_valid == {(PACK_STAGE+1){1'b0}};

    always @(posedge clk) begin
        token_bits <= {token_bits[6*PACK_STAGE-1:0], cursor_bit1_pad, cursor_bit1_field, cursor_bit0_pad, cursor_bit0_field};
        token_read <= {token_read[3*SELECT_STAGE-1:0], cursor_read && !skip_priors, cursor_bit1_new, cursor_bit0_new};
    end

    // ------------------------------------------------------------------------
    // Read data capture and field selection
    // ------------------------------------------------------------------------

    reg [31:0] symbol_word;
    reg [31:0] prior_word;
    reg [31:0] prior_previous;

    wire read_beat_first;

    assign read_beat_first = token_valid[READ_STAGE] && (token_odd[READ_STAGE] == token_backward[READ_STAGE]);

    wire symbol_word_clk;

    clock_gate u_cg_symbol_word (
        .clk         (clk),
        .enable      (read_beat_first),
        .test_enable (scan_en),
        .gclk        (symbol_word_clk)
    );

    always @(posedge clk) begin
        prior_word <= xdd_rd_data;
    end

    always @(posedge symbol_word_clk) begin
        symbol_word <= sym_rd_data;
    end

    function [6:0] clamp_prior;
        input [7:0] value;
        begin
            if ($signed(value) > 8'sd63) begin
                clamp_prior = 7'd63;
            end else if ($signed(value) < -8'sd63) begin
                clamp_prior = -7'd63;
            end else begin
                clamp_prior = value[6:0];
            end
        end
    endfunction

    wire [5:0]  select_bits;
    wire [2:0]  select_read;
    wire [31:0] bit0_word;
    wire [31:0] bit1_word;
    wire [7:0]  bit0_field_value;
    wire [7:0]  bit1_field_value;

    assign select_bits      = token_bits[6*SELECT_STAGE +: 6];
    assign select_read      = token_read[3*SELECT_STAGE +: 3];
    assign bit0_word        = select_read[0] ? prior_word : prior_previous;
    assign bit1_word        = select_read[1] ? prior_word : prior_previous;
    assign bit0_field_value = bit0_word[{select_bits[1:0], 3'd0} +: 8];
    assign bit1_field_value = bit1_word[{select_bits[4:3], 3'd0} +: 8];

    // The word of the latest couple stays for the bits that follow
    always @(posedge clk) begin
        if (token_valid[SELECT_STAGE] && select_read[2]) begin
            prior_previous <= prior_word;
        end
    end

    reg [7:0] sample_i;
    reg [7:0] sample_q;
    reg [6:0] prior0;
    reg [6:0] prior1;

    always @(posedge clk) begin
        sample_i <= token_odd[SELECT_STAGE] ? symbol_word[23:16] : symbol_word[7:0];
        sample_q <= token_odd[SELECT_STAGE] ? symbol_word[31:24] : symbol_word[15:8];
        prior0   <= (skip_priors || select_bits[2]) ? 7'd0 : clamp_prior(bit0_field_value);
        prior1   <= (skip_priors || select_bits[5]) ? 7'd0 : clamp_prior(bit1_field_value);
    end

    // ------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------

    wire [P*6-1:0] correlation;
    wire [P*6-1:0] branch;

    detector_branch #(
        .PHASE_STATES (P)
    ) u_branch (
        .clk         (clk),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .prior0      (prior0),
        .prior1      (prior1),
        .penalty     (penalty),
        .correlation (correlation),
        .branch      (branch)
    );

    // Priors travel with the symbol to the output unit
    reg [13:0] prior_pipe [SELECT_STAGE+2:OUTPUT_STAGE];

    always @(posedge clk) begin
        prior_pipe[SELECT_STAGE+2] <= {prior1, prior0};
    end

    genvar stage;
    generate
        for (stage = SELECT_STAGE + 3; stage <= OUTPUT_STAGE; stage = stage + 1) begin : g_prior_pipe
            always @(posedge clk) begin
                prior_pipe[stage] <= prior_pipe[stage-1];
            end
        end
    endgenerate

    // One trellis step serves both recursions. A backward step takes the
    // reversed edge metrics of symbol n with the correlation of symbol n - 1,
    // so the register holds beta + corr, the sum that the output unit needs.
    wire [P*6-1:0] branch_reversed;
    wire [P*6-1:0] branch_rotated;

    reg [P*6-1:0] trellis_correlation;
    reg [P*6-1:0] symbol_branch;
    reg [P*6-1:0] trellis_branch;

    genvar o;
    generate
        for (o = 0; o < P; o = o + 1) begin : g_reverse
            assign branch_reversed[o*6 +: 6] = symbol_branch[((P-o)%P)*6 +: 6];
        end
    endgenerate

    always @(posedge clk) begin
        trellis_correlation <= correlation;
        symbol_branch       <= branch;
        if (token_backward[TRELLIS_STAGE]) begin
            trellis_branch <= branch_reversed;
        end else begin
            trellis_branch <= branch;
        end
    end

    // ------------------------------------------------------------------------
    // Recursion: forward metrics, then backward metrics plus correlation
    // ------------------------------------------------------------------------

    reg  [P*9-1:0] metric;
    wire [P*9-1:0] metric_next;
    wire [P*9-1:0] metric_initial;

    detector_acs #(
        .PHASE_STATES (P),
        .OUTPUTS      (P),
        .MODULAR      (1)
    ) u_acs (
        .metric      (metric),
        .branch      (trellis_branch),
        .correlation (trellis_correlation),
        .next_metric (metric_next)
    );

    genvar s;
    generate
        for (s = 0; s < P; s = s + 1) begin : g_initial
            assign metric_initial[s*9 +: 9] = {3'd0, trellis_correlation[s*6 +: 6]};
        end
    endgenerate

    wire forward_step;
    wire backward_step;
    wire backward_initial;

    assign forward_step     = token_valid[TRELLIS_STAGE] && !token_backward[TRELLIS_STAGE];
    assign backward_step    = token_valid[TRELLIS_STAGE+1] && token_backward[TRELLIS_STAGE+1];
    assign backward_initial = token_valid[TRELLIS_STAGE] && token_first[TRELLIS_STAGE];

    always @(posedge clk) begin
        if (launch) begin
            metric <= {(P*9){1'b0}};
        end else if (backward_initial) begin
            metric <= metric_initial;
        end else if (forward_step || backward_step) begin
            metric <= metric_next;
        end
    end

    // Metrics relative to state 0 fit 8 bits; the offsets in the edge and
    // correlation values are common to all states and cancel here
    wire [P*8-1:0] metric_relative;

    generate
        for (s = 0; s < P; s = s + 1) begin : g_relative
            assign metric_relative[s*8 +: 8] = metric[s*9 +: 8] - metric[7:0];
        end
    endgenerate

    reg [P*8-1:0] backward_relative;

    always @(posedge clk) begin
        backward_relative <= metric_relative;
    end

    // ------------------------------------------------------------------------
    // Forward metric store
    // ------------------------------------------------------------------------

    reg [8:0] store_beat;

    wire        store_write;
    wire        store_read;
    wire [63:0] store_word;

    // Unused upper state bytes of the word are zero
    generate
        if (P * 8 < 64) begin : g_store_short
            assign store_word = {{(64-P*8){1'b0}}, metric_relative};
        end else begin : g_store_full
            assign store_word = metric_relative;
        end
    endgenerate

    assign store_write = forward_step && !token_odd[TRELLIS_STAGE];
    assign store_read  = token_valid[READ_STAGE] && token_backward[READ_STAGE] && token_odd[READ_STAGE];

    wire fmd_wdata_clk;

    clock_gate u_cg_fmd_wdata (
        .clk         (clk),
        .enable      (store_write),
        .test_enable (scan_en),
        .gclk        (fmd_wdata_clk)
    );

    always @(posedge fmd_wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            fmd_wdata <= 64'd0;
        end else begin
            fmd_wdata <= store_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmd_en     <= 1'b0;
            fmd_we     <= 1'b0;
            fmd_addr   <= 9'd0;
            store_beat <= 9'd0;
        end else begin
            fmd_en <= store_write || store_read;
            fmd_we <= store_write;
            if (launch) begin
                store_beat <= 9'd0;
            end else if (store_write) begin
                fmd_addr <= store_beat;
                if (store_beat != last_beat[8:0]) begin
                    store_beat <= store_beat + 9'd1;
                end
            end else if (store_read) begin
                fmd_addr   <= store_beat;
                store_beat <= store_beat - 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forward recompute within a beat, half the states per cycle
    // ------------------------------------------------------------------------

    // The next beat's stored vector arrives before symbol 2m reaches the
    // output, so a copy of alpha(2m-1) is kept for it
    reg [P*8-1:0]    stored_forward;
    reg [P*8-1:0]    even_forward;
    reg [P*6-1:0]    recompute_branch;
    reg [HALF*6-1:0] recompute_correlation;
    reg [HALF*9-1:0] recompute_low;
    reg [P*9-1:0]    output_forward;

    wire [P*9-1:0]    recompute_metric;
    wire [HALF*9-1:0] recompute_next;

    wire recompute_load;
    wire recompute_first;
    wire recompute_second;
    wire output_even;

    assign recompute_load   = token_valid[BRANCH_STAGE] && token_backward[BRANCH_STAGE] && !token_odd[BRANCH_STAGE];
    assign recompute_first  = token_valid[TRELLIS_STAGE] && token_backward[TRELLIS_STAGE] && !token_odd[TRELLIS_STAGE];
    assign recompute_second = token_valid[TRELLIS_STAGE+1] && token_backward[TRELLIS_STAGE+1] && !token_odd[TRELLIS_STAGE+1];
    assign output_even      = token_valid[OUTPUT_STAGE-1] && token_backward[OUTPUT_STAGE-1] && !token_odd[OUTPUT_STAGE-1];

    // The upper states reuse the lower-state wiring with the branch turned by half
    generate
        for (o = 0; o < P; o = o + 1) begin : g_rotate
            assign branch_rotated[o*6 +: 6] = recompute_branch[((o+HALF)%P)*6 +: 6];
        end
        for (s = 0; s < P; s = s + 1) begin : g_stored
            assign recompute_metric[s*9 +: 9] = {stored_forward[s*8+7], stored_forward[s*8 +: 8]};
        end
    endgenerate

    // One gate per load condition
    wire stored_forward_clk;
    wire recompute_branch_clk;
    wire recompute_low_clk;
    wire even_forward_clk;

    clock_gate u_cg_stored_forward (
        .clk         (clk),
        .enable      (token_valid[TRELLIS_STAGE] && token_backward[TRELLIS_STAGE] && token_odd[TRELLIS_STAGE]),
        .test_enable (scan_en),
        .gclk        (stored_forward_clk)
    );

    clock_gate u_cg_recompute_branch (
        .clk         (clk),
        .enable      (recompute_load || recompute_first),
        .test_enable (scan_en),
        .gclk        (recompute_branch_clk)
    );

    clock_gate u_cg_recompute_low (
        .clk         (clk),
        .enable      (recompute_first),
        .test_enable (scan_en),
        .gclk        (recompute_low_clk)
    );

    clock_gate u_cg_even_forward (
        .clk         (clk),
        .enable      (recompute_second),
        .test_enable (scan_en),
        .gclk        (even_forward_clk)
    );

    always @(posedge stored_forward_clk) begin
        stored_forward <= fmd_rdata[P*8-1:0];
    end

    always @(posedge recompute_branch_clk) begin
        if (recompute_load) begin
            recompute_branch      <= branch;
            recompute_correlation <= correlation[HALF*6-1:0];
        end else begin
            recompute_branch      <= branch_rotated;
            recompute_correlation <= trellis_correlation[P*6-1:HALF*6];
        end
    end

    always @(posedge recompute_low_clk) begin
        recompute_low <= recompute_next;
    end

    always @(posedge even_forward_clk) begin
        even_forward <= stored_forward;
    end

    // Forward metrics at the output: alpha(2m) for symbol 2m+1, then alpha(2m-1)
    wire [P*9-1:0] even_extended;

    generate
        for (s = 0; s < P; s = s + 1) begin : g_even
            assign even_extended[s*9 +: 9] = {even_forward[s*8+7], even_forward[s*8 +: 8]};
        end
    endgenerate

    wire output_forward_clk;

    clock_gate u_cg_output_forward (
        .clk         (clk),
        .enable      (recompute_second || output_even),
        .test_enable (scan_en),
        .gclk        (output_forward_clk)
    );

    always @(posedge output_forward_clk) begin
        if (recompute_second) begin
            output_forward <= {recompute_next, recompute_low};
        end else begin
            output_forward <= even_extended;
        end
    end

    detector_acs #(
        .PHASE_STATES (P),
        .OUTPUTS      (HALF),
        .MODULAR      (0)
    ) u_recompute (
        .metric      (recompute_metric),
        .branch      (recompute_branch),
        .correlation (recompute_correlation),
        .next_metric (recompute_next)
    );

    // ------------------------------------------------------------------------
    // Extrinsic output and DEX packing
    // ------------------------------------------------------------------------

    wire [7:0] extrinsic0;
    wire [7:0] extrinsic1;

    detector_output #(
        .PHASE_STATES (P)
    ) u_output (
        .clk             (clk),
        .backward_metric (backward_relative),
        .forward_metric  (output_forward),
        .prior0          (prior_pipe[OUTPUT_STAGE][6:0]),
        .prior1          (prior_pipe[OUTPUT_STAGE][13:7]),
        .penalty         (penalty),
        .extrinsic0      (extrinsic0),
        .extrinsic1      (extrinsic1)
    );

    wire [5:0] pack_bits;

    assign pack_bits = token_bits[6*PACK_STAGE +: 6];

    detector_pack u_pack (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .restart     (enter_backward),
        .couples     (couples[8:0]),
        .valid       (token_valid[PACK_STAGE] && token_backward[PACK_STAGE]),
        .bit0_pad    (pack_bits[2]),
        .bit0_field  (pack_bits[1:0]),
        .bit1_pad    (pack_bits[5]),
        .bit1_field  (pack_bits[4:3]),
        .extrinsic0  (extrinsic0),
        .extrinsic1  (extrinsic1),
        .dex_wr_en   (dex_wr_en),
        .dex_wr_addr (dex_wr_addr),
        .dex_wr_data (dex_wr_data)
    );

endmodule
