// ==========================================================================
// burst_ctrl.v
// Burst contexts, pass scheduler and output order
// ==========================================================================

module burst_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Ingest events
    input  wire        ev_alloc,
    input  wire        ev_config,
    input  wire        ev_close,
    input  wire [3:0]  ev_code,
    input  wire        burst_ctx,
    input  wire        burst_dir,
    input  wire [7:0]  cfg_tag,
    input  wire [9:0]  cfg_n,
    input  wire [5:0]  cfg_pen,
    input  wire [2:0]  cfg_rate,
    input  wire [3:0]  cfg_iter,
    input  wire [8:0]  cfg_p0,
    input  wire [8:0]  cfg_p1,
    input  wire [8:0]  cfg_p2,
    input  wire [8:0]  cfg_p3,
    input  wire [9:0]  cfg_beats,
    input  wire        load_early,

    // Load permission per context
    output wire [1:0]  next_free,
    output wire [1:0]  load_free,
    output wire [1:0]  load_bounded,

    // Detector
    output reg         det_start,
    output wire        det_clk_enable,
    output reg         det_active,
    output wire        det_ctx,
    output wire [9:0]  det_n,
    output wire [2:0]  det_rate,
    output wire [9:0]  det_beats,
    output wire [5:0]  det_pen,
    output wire        det_first_iter,
    output wire        det_dir,
    output wire        det_load_open,
    output reg         det_yield,
    input  wire        det_busy,
    input  wire        det_abandoned,
    input  wire        det_bwd_active,

    // Decoder
    output reg         dec_start,
    output wire        dec_clk_enable,
    output reg         dec_active,
    output wire        dec_ctx,
    output wire [9:0]  dec_n,
    output wire [8:0]  dec_p0,
    output wire [8:0]  dec_p1,
    output wire [8:0]  dec_p2,
    output wire [8:0]  dec_p3,
    output wire        dec_first_iter,
    output wire        dec_final_iter,
    input  wire        dec_busy,
    input  wire [5:0]  dec_low_count,

    // Status push
    output reg         sp_valid,
    output reg  [31:0] sp_data,
    output reg         sp_sob,
    input  wire        sp_ready
);

    // ----------------------------------------------------------------------
    // Slots
    // ----------------------------------------------------------------------

    // Slot {c, i} is slot i of context c. cur_ptr[c] names the current slot of
    // context c and the other one is its next slot.
    reg        slot_valid      [0:3];
    wire [2:0] slot_seq        [0:3];
    wire [7:0] slot_tag        [0:3];
    wire [9:0] slot_n          [0:3];
    wire [5:0] slot_pen        [0:3];
    wire [2:0] slot_rate       [0:3];
    wire [3:0] slot_iter       [0:3];
    wire [8:0] slot_p0         [0:3];
    wire [8:0] slot_p1         [0:3];
    wire [8:0] slot_p2         [0:3];
    wire [8:0] slot_p3         [0:3];
    wire [9:0] slot_beats      [0:3];
    wire       slot_dir        [0:3];
    reg        slot_configured [0:3];
    reg  [3:0] slot_code       [0:3];
    reg        slot_loading    [0:3];
    reg        slot_loaded     [0:3];
    reg  [4:0] slot_pass       [0:3];

    reg  [1:0] cur_ptr;
    reg  [1:0] ingest_slot;
    reg  [2:0] alloc_seq;
    reg  [2:0] turn;

    reg  [1:0] det_slot;
    reg        det_busy_q;
    reg  [1:0] dec_slot;
    reg        dec_busy_q;
    reg  [1:0] push_slot;

    // ----------------------------------------------------------------------
    // Current slot state
    // ----------------------------------------------------------------------

    wire [1:0] cur_slot [0:1];
    wire [1:0] next_slot [0:1];
    wire [1:0] cur_valid;
    wire [1:0] cur_running;
    wire [1:0] cur_error;
    wire [1:0] cur_last_det_done;
    wire [1:0] cur_last_det;
    wire [1:0] cur_det_ready;
    wire [1:0] cur_dec_ready;
    wire [1:0] cur_done;
    wire [2:0] cur_age [0:1];

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_context
            localparam [0:0] CTX = c;

            wire [1:0] cs;
            wire [4:0] pass;
            wire [3:0] iter;
            wire       usable;
            wire       load_ok;
            wire [1:0] other_slot;
            wire       other_older;
            wire       other_lag;
            wire       other_detector;
            wire       final_pass;
            wire       all_passed;

            assign cs = {CTX, cur_ptr[c]};
            assign cur_slot[c] = cs;
            assign next_slot[c] = {CTX, ~cur_ptr[c]};
            assign pass = slot_pass[cs];
            assign iter = slot_iter[cs];

            assign cur_valid[c] = slot_valid[cs];
            assign cur_running[c] = (det_active & (det_slot == cs))
                                  | (dec_active & (dec_slot == cs));
            assign cur_error[c] = slot_code[cs] != 4'd0;
            assign cur_age[c] = slot_seq[cs] - turn;

            // Passes 2*ITER-2 and 2*ITER-1 are the last detector and decoder passes
            assign cur_last_det[c] = pass[4:1] == iter - 4'd1;
            assign final_pass = cur_last_det[c] & pass[0];
            assign all_passed = ~pass[0] & (pass[4:1] == iter);
            assign cur_last_det_done[c] = final_pass | all_passed;

            assign usable = slot_valid[cs] & slot_configured[cs] & ~cur_error[c] & ~cur_running[c];
            // A first pass keeps the contexts three passes apart behind an older burst,
            // and waits for three quarters of its load only while that burst still needs
            // the detector
            assign other_slot = {~CTX, cur_ptr[1-c]};
            assign other_older = slot_valid[other_slot] & slot_configured[other_slot]
                               & (slot_code[other_slot] == 4'd0)
                               & ((slot_seq[other_slot] - turn) < (slot_seq[cs] - turn));
            assign other_lag = other_older & (slot_pass[other_slot] < 5'd3)
                             & (slot_pass[other_slot] != {slot_iter[other_slot], 1'b0});
            assign other_detector = other_older
                                  & (slot_pass[other_slot] < {slot_iter[other_slot] - 4'd1, 1'b1});
            assign load_ok = slot_loaded[cs] | (slot_loading[cs] & (load_early | ~other_detector));
            assign cur_det_ready[c] = usable & ~pass[0] & (pass[4:1] != iter)
                                    & ((pass != 5'd0) | (load_ok & ~other_lag));
            assign cur_dec_ready[c] = usable & pass[0] & (~final_pass | (slot_seq[cs] == turn));
            assign cur_done[c] = slot_valid[cs] & ~cur_running[c] & (slot_seq[cs] == turn)
                               & (cur_error[c] | (slot_configured[cs] & all_passed));

            // Load permission of the burst that loads into this context
            assign next_free[c] = ~slot_valid[next_slot[c]];
            assign load_free[c] = ~slot_valid[cs]
                                | slot_loading[cs]
                                | (cur_error[c] & ~cur_running[c])
                                | (~cur_error[c] & slot_configured[cs] & cur_last_det_done[c]);
            assign load_bounded[c] = det_active & (det_slot == cs) & ~cur_error[c]
                                   & cur_last_det[c] & ~pass[0] & det_bwd_active;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Engine selection, oldest burst first
    // ----------------------------------------------------------------------

    wire one_older;
    wire det_pick;
    wire dec_pick;
    wire det_go;
    wire dec_go;

    assign one_older = cur_age[1] < cur_age[0];
    assign det_pick = cur_det_ready[1] & (~cur_det_ready[0] | one_older);
    assign dec_pick = cur_dec_ready[1] & (~cur_dec_ready[0] | one_older);
    assign det_go = ~det_active & (cur_det_ready != 2'b00);
    assign dec_go = ~dec_active & (cur_dec_ready != 2'b00);

    // Completion is the falling edge of busy
    wire det_done;
    wire dec_done;

    assign det_done = det_busy_q & ~det_busy;
    assign dec_done = dec_busy_q & ~dec_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_start  <= 1'b0;
            det_active <= 1'b0;
            det_slot   <= 2'd0;
            det_busy_q <= 1'b0;
            dec_start  <= 1'b0;
            dec_active <= 1'b0;
            dec_slot   <= 2'd0;
            dec_busy_q <= 1'b0;
        end else begin
            det_busy_q <= det_busy;
            dec_busy_q <= dec_busy;
            det_start  <= det_go;
            dec_start  <= dec_go;

            if (det_go) begin
                det_active <= 1'b1;
                det_slot   <= cur_slot[det_pick];
            end else if (det_done) begin
                det_active <= 1'b0;
            end

            if (dec_go) begin
                dec_active <= 1'b1;
                dec_slot   <= cur_slot[dec_pick];
            end else if (dec_done) begin
                dec_active <= 1'b0;
            end
        end
    end

    assign det_clk_enable = det_start | det_busy;
    assign dec_clk_enable = dec_start | dec_busy;

    // An older burst of the other context waits for the detector's first pass
    wire other_ctx;

    assign other_ctx = ~det_ctx;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_yield <= 1'b0;
        end else begin
            det_yield <= det_active & det_first_iter & cur_det_ready[other_ctx]
                       & (cur_age[other_ctx] < cur_age[det_ctx]);
        end
    end

    // ----------------------------------------------------------------------
    // Engine configuration
    // ----------------------------------------------------------------------

    assign det_ctx        = det_slot[1];
    assign det_n          = slot_n[det_slot];
    assign det_rate       = slot_rate[det_slot];
    assign det_beats      = slot_beats[det_slot];
    assign det_pen        = slot_pen[det_slot];
    assign det_first_iter = slot_pass[det_slot] == 5'd0;
    assign det_dir        = slot_dir[det_slot];
    assign det_load_open  = slot_loading[det_slot];

    assign dec_ctx        = dec_slot[1];
    assign dec_n          = slot_n[dec_slot];
    assign dec_p0         = slot_p0[dec_slot];
    assign dec_p1         = slot_p1[dec_slot];
    assign dec_p2         = slot_p2[dec_slot];
    assign dec_p3         = slot_p3[dec_slot];
    assign dec_first_iter = slot_pass[dec_slot] == 5'd1;
    assign dec_final_iter = slot_pass[dec_slot][4:1] == slot_iter[dec_slot] - 4'd1;

    // ----------------------------------------------------------------------
    // Status words
    // ----------------------------------------------------------------------

    wire push_pick;
    wire push_go;
    wire push_taken;
    wire [1:0] push_source;

    assign push_pick = cur_done[1];
    assign push_go = ~sp_valid & (cur_done != 2'b00);
    assign push_taken = sp_valid & sp_ready;
    assign push_source = cur_slot[push_pick];

    // The turn rule holds the next final pass until this word is taken, so
    // the decoder's one count still belongs to the burst pushed here.
    wire [5:0] push_low_count;

    assign push_low_count = slot_code[push_source] == 4'd0 ? dec_low_count : 6'd0;

    // A status word can only become due in the cycle after one of these
    // events, so the flag is a registered superset of push_go. The word
    // registers keep push_go in their load, because its cone through the
    // slot state is too deep for the gate's early clock.
    reg  slot_event;
    wire status_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_event <= 1'b0;
        end else begin
            slot_event <= det_done | dec_done | push_taken | ev_alloc | ev_config | ev_close;
        end
    end

    clock_gate u_cg_status (
        .clk         (clk),
        .enable      (slot_event),
        .test_enable (scan_en),
        .gclk        (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_data   <= 32'd0;
            sp_sob    <= 1'b0;
            push_slot <= 2'd0;
        end else begin
            if (push_go) begin
                sp_data   <= {slot_tag[push_source], slot_iter[push_source],
                              slot_code[push_source], push_low_count, slot_n[push_source]};
                sp_sob    <= slot_code[push_source] != 4'd0;
                push_slot <= push_source;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_valid <= 1'b0;
        end else begin
            if (push_go) begin
                sp_valid <= 1'b1;
            end else if (push_taken) begin
                sp_valid <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Slot updates
    // ----------------------------------------------------------------------

    // A new burst goes to the current slot when that is empty, else to the next
    // slot. A status push in the same cycle frees the current slot and turns the
    // pointer, so the next slot then becomes current.
    wire [1:0] alloc_slot;

    assign alloc_slot = {burst_ctx, cur_ptr[burst_ctx] ^ cur_valid[burst_ctx]};

    // Burst parameters, one gate per slot for the start beat and one for the
    // configuration words
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire       alloc_clk;
            wire       config_clk;
            reg  [2:0] seq;
            reg  [7:0] tag;
            reg  [9:0] n;
            reg  [5:0] pen;
            reg  [2:0] rate;
            reg  [3:0] iter;
            reg        dir;
            reg  [8:0] p0;
            reg  [8:0] p1;
            reg  [8:0] p2;
            reg  [8:0] p3;
            reg  [9:0] beats;

            clock_gate u_cg_alloc (
                .clk         (clk),
                .enable      (ev_alloc & (alloc_slot == slot)),
                .test_enable (scan_en),
                .gclk        (alloc_clk)
            );

            clock_gate u_cg_config (
                .clk         (clk),
                .enable      (ev_config & (ingest_slot == slot)),
                .test_enable (scan_en),
                .gclk        (config_clk)
            );

            always @(posedge alloc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    seq  <= 3'd0;
                    tag  <= 8'd0;
                    n    <= 10'd0;
                    pen  <= 6'd0;
                    rate <= 3'd0;
                    iter <= 4'd0;
                    dir  <= 1'b0;
                end else begin
                    seq  <= alloc_seq;
                    tag  <= cfg_tag;
                    n    <= cfg_n;
                    pen  <= cfg_pen;
                    rate <= cfg_rate;
                    iter <= cfg_iter;
                    dir  <= burst_dir;
                end
            end

            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    p0    <= 9'd0;
                    p1    <= 9'd0;
                    p2    <= 9'd0;
                    p3    <= 9'd0;
                    beats <= 10'd0;
                end else begin
                    p0    <= cfg_p0;
                    p1    <= cfg_p1;
                    p2    <= cfg_p2;
                    p3    <= cfg_p3;
                    beats <= cfg_beats;
                end
            end

            assign slot_seq[slot]   = seq;
            assign slot_tag[slot]   = tag;
            assign slot_n[slot]     = n;
            assign slot_pen[slot]   = pen;
            assign slot_rate[slot]  = rate;
            assign slot_iter[slot]  = iter;
            assign slot_dir[slot]   = dir;
            assign slot_p0[slot]    = p0;
            assign slot_p1[slot]    = p1;
            assign slot_p2[slot]    = p2;
            assign slot_p3[slot]    = p3;
            assign slot_beats[slot] = beats;
        end
    endgenerate

    // Slot state
    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (s = 0; s < 4; s = s + 1) begin
                slot_valid[s]      <= 1'b0;
                slot_configured[s] <= 1'b0;
                slot_code[s]       <= 4'd0;
                slot_loading[s]    <= 1'b0;
                slot_loaded[s]     <= 1'b0;
                slot_pass[s]       <= 5'd0;
            end
            cur_ptr     <= 2'b00;
            ingest_slot <= 2'd0;
            alloc_seq   <= 3'd0;
            turn        <= 3'd0;
        end else begin
            // Pass completion, a yielded first pass not counted
            if (det_done & ~det_abandoned) begin
                slot_pass[det_slot] <= slot_pass[det_slot] + 5'd1;
            end
            if (dec_done) begin
                slot_pass[dec_slot] <= slot_pass[dec_slot] + 5'd1;
            end

            // Status pushed
            if (push_taken) begin
                slot_valid[push_slot] <= 1'b0;
                cur_ptr[push_slot[1]] <= ~cur_ptr[push_slot[1]];
                turn                  <= turn + 3'd1;
            end

            // Ingest events
            if (ev_config) begin
                slot_configured[ingest_slot] <= 1'b1;
            end
            // A burst closed by its own start beat gets both events at once
            if (ev_close & ~ev_alloc) begin
                slot_loading[ingest_slot] <= 1'b0;
                slot_loaded[ingest_slot]  <= ev_code == 4'd0;
                slot_code[ingest_slot]    <= ev_code;
            end
            if (ev_alloc) begin
                slot_valid[alloc_slot]      <= 1'b1;
                slot_configured[alloc_slot] <= 1'b0;
                slot_code[alloc_slot]       <= ev_close ? ev_code : 4'd0;
                slot_loading[alloc_slot]    <= ~ev_close;
                slot_loaded[alloc_slot]     <= 1'b0;
                slot_pass[alloc_slot]       <= 5'd0;
                ingest_slot                 <= alloc_slot;
                alloc_seq                   <= alloc_seq + 3'd1;
            end
        end
    end

endmodule
