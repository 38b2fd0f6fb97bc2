// ==========================================================================
// ingest.v
// West port parser and symbol bank writer
// ==========================================================================

module ingest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // West port
    input  wire [31:0] sym_data,
    input  wire        sym_valid,
    input  wire        sym_sob,
    input  wire        sym_eob,
    input  wire        sym_cfg,
    output reg         sym_ready,

    // Load permission per context
    input  wire [1:0]  next_free,
    input  wire [1:0]  load_free,
    input  wire [1:0]  load_bounded,
    input  wire [8:0]  bwd_next_addr,

    // Burst events
    output reg         ev_alloc,
    output reg         ev_config,
    output reg         ev_close,
    output reg  [3:0]  ev_code,
    output reg         burst_ctx,
    output reg         burst_dir,
    output reg  [7:0]  cfg_tag,
    output reg  [9:0]  cfg_n,
    output reg  [5:0]  cfg_pen,
    output reg  [2:0]  cfg_rate,
    output reg  [3:0]  cfg_iter,
    output reg  [8:0]  cfg_p0,
    output reg  [8:0]  cfg_p1,
    output reg  [8:0]  cfg_p2,
    output reg  [8:0]  cfg_p3,
    output reg  [9:0]  cfg_beats,
    output reg  [9:0]  loaded_beats,
    output wire        load_early,

    // Symbol bank writes
    output wire        sym_wr_en,
    output wire        sym_wr_ctx,
    output wire [8:0]  sym_wr_addr,
    output wire [31:0] sym_wr_data,
    input  wire        sym_wr_ready
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CFG1 = 2'd1;
    localparam [1:0] CFG2 = 2'd2;
    localparam [1:0] SYMS = 2'd3;

    localparam [3:0] CODE_OK    = 4'd0;
    localparam [3:0] CODE_PARAM = 4'd1;
    localparam [3:0] CODE_CFG   = 4'd2;
    localparam [3:0] CODE_LONG  = 4'd3;
    localparam [3:0] CODE_SHORT = 4'd4;
    localparam [3:0] CODE_OPEN  = 4'd5;

    reg take_word0;

    // ----------------------------------------------------------------------
    // Input buffer
    // ----------------------------------------------------------------------

    // Two entries keep sym_ready registered at one beat per cycle
    wire [34:0] entry [0:1];
    reg        write_ptr;
    reg        read_ptr;
    reg [1:0]  count;

    wire        push;
    reg         pop;
    wire [1:0]  count_next;
    wire        head_valid;
    wire [34:0] head;
    wire        head_cfg;
    wire        head_sob;
    wire        head_eob;
    wire [31:0] head_data;

    assign push = sym_valid & sym_ready;
    assign count_next = count + {1'b0, push} - {1'b0, pop};
    assign head_valid = count != 2'd0;
    assign head = entry[read_ptr];
    assign head_cfg = head[34];
    assign head_sob = head[33];
    assign head_eob = head[32];
    assign head_data = head[31:0];

    // Each entry is gated on sym_ready and its write pointer, both registers.
    // sym_valid arrives late from the port, so it stays in the load below.
    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_entry
            wire        entry_clk;
            reg  [34:0] word;

            clock_gate u_cg_entry (
                .clk         (clk),
                .enable      (sym_ready & (write_ptr == index)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (sym_valid) begin
                    word <= {sym_cfg, sym_sob, sym_eob, sym_data};
                end
            end

            assign entry[index] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 1'b0;
            read_ptr  <= 1'b0;
            count     <= 2'd0;
            sym_ready <= 1'b0;
        end else begin
            write_ptr <= write_ptr ^ push;
            read_ptr  <= read_ptr ^ pop;
            count     <= count_next;
            sym_ready <= count_next != 2'd2;
        end
    end

    // ----------------------------------------------------------------------
    // Burst length in beats
    // ----------------------------------------------------------------------

    // BEATS = ceil((2 + 2N + C1 + C2) / 4), the reference symbol's two bits
    // included, reduces per rate to N, 3N/4 + 1, floor((8q + 4) / 3),
    // floor((5q + 2) / 2) and floor((7q + 4) / 3) with q = N/4. The thirds are taken
    // as floor(x/3) = (683x) >> 11, exact for x < 2048. The dividend x is
    // registered with word 0 to keep the multiplier in a cycle of its own.
    wire [7:0]  head_quarter;
    wire [10:0] dividend_next;
    reg  [10:0] dividend;
    wire [21:0] third_product;
    wire [7:0]  quarter;
    reg  [9:0]  beats_next;

    assign head_quarter = head_data[9:2];
    assign dividend_next = (head_data[18:16] == 3'd2)
                         ? {head_quarter, 3'b100}
                         : {head_quarter, 3'b000} - {3'b000, head_quarter} + 11'd4;
    assign third_product = dividend * 11'd683;
    assign quarter = cfg_n[9:2];

    always @(*) begin
        case (cfg_rate)
            3'd0:    beats_next = cfg_n;
            3'd1:    beats_next = cfg_n - {2'b00, quarter} + 10'd1;
            3'd3:    beats_next = ({2'b00, quarter} + {quarter, 2'b00} + 10'd2) >> 1;
            default: beats_next = third_product[20:11];
        endcase
    end

    always @(posedge clk) begin
        if (take_word0) begin
            dividend <= dividend_next;
        end
    end

    // Settled two cycles after word 0, before the first symbol beat
    reg [9:0]  beats_last;
    reg [11:0] beats_three;
    reg        beats_pending;
    reg        reset_done;
    wire       beats_clk;

    // The lengths follow cfg_n, cfg_rate and dividend, which change only at
    // a start beat, so the gate opens for the two cycles after ev_alloc.
    // It also stays open while the core is in reset, so the lengths settle
    // from the cleared configuration as before.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_pending <= 1'b0;
            reset_done    <= 1'b0;
        end else begin
            beats_pending <= ev_alloc;
            reset_done    <= 1'b1;
        end
    end

    clock_gate u_cg_beats (
        .clk         (clk),
        .enable      (ev_alloc | beats_pending | !reset_done),
        .test_enable (scan_en),
        .gclk        (beats_clk)
    );

    always @(posedge beats_clk) begin
        cfg_beats   <= beats_next;
        beats_last  <= cfg_beats - 10'd1;
        beats_three <= {2'b00, cfg_beats} + {1'b0, cfg_beats, 1'b0};
    end

    assign load_early = {loaded_beats, 2'b00} >= beats_three;

    // ----------------------------------------------------------------------
    // Parameter check
    // ----------------------------------------------------------------------

    // N % 7 from octal digits, because 8 = 1 mod 7
    wire [4:0] octal_sum;
    wire [3:0] octal_fold;
    wire [2:0] mod_seven;
    wire       n_ok;
    wire       params_ok;

    assign octal_sum = {4'd0, cfg_n[9]} + {2'd0, cfg_n[8:6]}
                     + {2'd0, cfg_n[5:3]} + {2'd0, cfg_n[2:0]};
    assign octal_fold = {1'b0, octal_sum[2:0]} + {2'b00, octal_sum[4:3]};
    assign mod_seven = octal_fold[2:0] + {2'b00, octal_fold[3]};
    assign n_ok = (cfg_n >= 10'd8) & (cfg_n <= 10'd512) & (cfg_n[1:0] == 2'b00)
                & (mod_seven != 3'd0) & (mod_seven != 3'd7);
    assign params_ok = n_ok & (cfg_rate <= 3'd4) & (cfg_iter != 4'd0) & cfg_p0[0]
                     & ({1'b0, cfg_p0} < cfg_n) & ({1'b0, cfg_p1} < cfg_n)
                     & ({1'b0, head_data[8:0]} < cfg_n) & ({1'b0, head_data[24:16]} < cfg_n);

    // ----------------------------------------------------------------------
    // Symbol write permission
    // ----------------------------------------------------------------------

    // Behind the running backward recursion a write to address a is allowed
    // only once that address has been read. The new burst runs in the
    // opposite direction, so the read side of the bound is set by its DIR.
    wire [8:0] write_addr;
    wire       behind_reads;
    wire       may_write;

    assign write_addr = burst_dir ? ~loaded_beats[8:0] : loaded_beats[8:0];
    assign behind_reads = burst_dir ? (write_addr > bwd_next_addr) : (write_addr < bwd_next_addr);
    assign may_write = load_free[burst_ctx] | (load_bounded[burst_ctx] & behind_reads);

    // ----------------------------------------------------------------------
    // Parser
    // ----------------------------------------------------------------------

    reg  [1:0] state;
    reg  [1:0] state_next;
    reg        alloc_ctx;
    reg  [1:0] ctx_dir;
    reg        do_alloc;
    reg        do_config;
    reg        do_close;
    reg  [3:0] close_code;
    reg        take_word1;
    reg        take_word2;
    reg        want_write;

    wire alloc_ok;
    wire last_beat;
    wire write_taken;

    assign alloc_ok = next_free[alloc_ctx] & (load_free[alloc_ctx] | load_bounded[alloc_ctx]);
    assign last_beat = loaded_beats == beats_last;
    assign write_taken = want_write & may_write & sym_wr_ready;

    always @(*) begin
        state_next = state;
        pop        = 1'b0;
        do_alloc   = 1'b0;
        do_config  = 1'b0;
        do_close   = 1'b0;
        close_code = CODE_OK;
        take_word0 = 1'b0;
        take_word1 = 1'b0;
        take_word2 = 1'b0;
        want_write = 1'b0;

        if (head_valid) begin
            case (state)
                IDLE: begin
                    if (!head_sob) begin
                        pop = 1'b1;
                    end else if (alloc_ok) begin
                        pop      = 1'b1;
                        do_alloc = 1'b1;
                        if (!head_cfg) begin
                            do_close   = 1'b1;
                            close_code = CODE_CFG;
                        end else if (head_eob) begin
                            take_word0 = 1'b1;
                            do_close   = 1'b1;
                            close_code = CODE_SHORT;
                        end else begin
                            take_word0 = 1'b1;
                            state_next = CFG1;
                        end
                    end
                end

                CFG1, CFG2: begin
                    state_next = IDLE;
                    do_close   = 1'b1;
                    if (head_sob) begin
                        close_code = CODE_OPEN;
                    end else if (!head_cfg) begin
                        pop        = 1'b1;
                        close_code = CODE_CFG;
                    end else if (head_eob) begin
                        pop        = 1'b1;
                        close_code = CODE_SHORT;
                    end else if (state == CFG1) begin
                        pop        = 1'b1;
                        do_close   = 1'b0;
                        take_word1 = 1'b1;
                        state_next = CFG2;
                    end else if (params_ok) begin
                        pop        = 1'b1;
                        do_close   = 1'b0;
                        do_config  = 1'b1;
                        take_word2 = 1'b1;
                        state_next = SYMS;
                    end else begin
                        pop        = 1'b1;
                        take_word2 = 1'b1;
                        close_code = CODE_PARAM;
                    end
                end

                default: begin
                    state_next = IDLE;
                    do_close   = 1'b1;
                    if (head_sob) begin
                        close_code = CODE_OPEN;
                    end else if (head_cfg) begin
                        pop        = 1'b1;
                        close_code = CODE_CFG;
                    end else if (last_beat & !head_eob) begin
                        pop        = 1'b1;
                        close_code = CODE_LONG;
                    end else if (!last_beat & head_eob) begin
                        pop        = 1'b1;
                        close_code = CODE_SHORT;
                    end else begin
                        // Load done on the last write
                        want_write = 1'b1;
                        pop        = write_taken;
                        do_close   = write_taken & last_beat;
                        state_next = (write_taken & last_beat) ? IDLE : SYMS;
                    end
                end
            endcase
        end
    end

    assign sym_wr_en   = want_write & may_write;
    assign sym_wr_ctx  = burst_ctx;
    assign sym_wr_addr = write_addr;
    assign sym_wr_data = head_data;

    // ----------------------------------------------------------------------
    // Burst state
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            alloc_ctx    <= 1'b0;
            ctx_dir      <= 2'b00;
            burst_ctx    <= 1'b0;
            burst_dir    <= 1'b0;
            loaded_beats <= 10'd0;
            ev_alloc     <= 1'b0;
            ev_config    <= 1'b0;
            ev_close     <= 1'b0;
            ev_code      <= CODE_OK;
        end else begin
            state     <= state_next;
            ev_alloc  <= do_alloc;
            ev_config <= do_config;
            ev_close  <= do_close;
            ev_code   <= close_code;

            if (do_alloc) begin
                alloc_ctx          <= ~alloc_ctx;
                ctx_dir[alloc_ctx] <= ~ctx_dir[alloc_ctx];
                burst_ctx          <= alloc_ctx;
                burst_dir          <= ctx_dir[alloc_ctx];
                loaded_beats       <= 10'd0;
            end else if (write_taken) begin
                loaded_beats <= loaded_beats + 10'd1;
            end
        end
    end

    // Configuration fields, all zero for a start beat without sym_cfg
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_tag  <= 8'd0;
            cfg_n    <= 10'd0;
            cfg_pen  <= 6'd0;
            cfg_rate <= 3'd0;
            cfg_iter <= 4'd0;
        end else begin
            if (do_alloc) begin
                cfg_tag  <= take_word0 ? head_data[31:24] : 8'd0;
                cfg_n    <= take_word0 ? head_data[9:0] : 10'd0;
                cfg_pen  <= take_word0 ? head_data[15:10] : 6'd0;
                cfg_rate <= take_word0 ? head_data[18:16] : 3'd0;
                cfg_iter <= take_word0 ? head_data[23:20] : 4'd0;
            end
        end
    end

    // Interleaver parameters
    wire word1_clk;
    wire word2_clk;

    clock_gate u_cg_word1 (
        .clk         (clk),
        .enable      (take_word1),
        .test_enable (scan_en),
        .gclk        (word1_clk)
    );

    clock_gate u_cg_word2 (
        .clk         (clk),
        .enable      (take_word2),
        .test_enable (scan_en),
        .gclk        (word2_clk)
    );

    always @(posedge word1_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_p0 <= 9'd0;
            cfg_p1 <= 9'd0;
        end else begin
            cfg_p0 <= head_data[8:0];
            cfg_p1 <= head_data[24:16];
        end
    end

    always @(posedge word2_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_p2 <= 9'd0;
            cfg_p3 <= 9'd0;
        end else begin
            cfg_p2 <= head_data[8:0];
            cfg_p3 <= head_data[24:16];
        end
    end

endmodule
