// ============================================================================
// pause_tb.sv
// Source pause within a burst, against the model's east words
// ============================================================================

`timescale 1ns/1ps

// Expected outputs follow the design's PHASE_STATES
`ifndef TB_PHASE_STATES
`define TB_PHASE_STATES 8
`endif

module pause_tb;

    localparam realtime CORE_HALF     = 4.31;
    localparam realtime SW_HALF       = 5.0;
    localparam int      LINES         = 4096;
    localparam int      GAP           = 8;
    localparam int      LATENCY_LIMIT = 25600;
    localparam int      CYCLE_LIMIT   = 400000;
    localparam logic [39:0] END_LINE  = 40'hFF_FFFF_FFFF;

    // The source stops after this many symbol beats of the second burst and
    // stays silent until +resume cycles after the first burst's last beat,
    // or does not stop with +resume=0. +pace sets the cycles per symbol beat
    // of the second burst.
    localparam int      PAUSE_BURST   = 1;
    localparam int      PAUSE_BEATS   = 460;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_sw     = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_sw_n   = 1'b0;
    logic [31:0] sym_data   = '0;
    logic        sym_valid  = 1'b0;
    logic        sym_sob    = 1'b0;
    logic        sym_eob    = 1'b0;
    logic        sym_cfg    = 1'b0;
    wire         sym_ready;
    wire  [31:0] dec_data;
    wire         dec_valid;
    wire         dec_sob;
    wire         dec_status;
    wire   [7:0] scan_out;

    situla_idd dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .sym_data   (sym_data),
        .sym_valid  (sym_valid),
        .sym_sob    (sym_sob),
        .sym_eob    (sym_eob),
        .sym_cfg    (sym_cfg),
        .sym_ready  (sym_ready),
        .clk_sw     (clk_sw),
        .rst_sw_n   (rst_sw_n),
        .dec_data   (dec_data),
        .dec_valid  (dec_valid),
        .dec_sob    (dec_sob),
        .dec_status (dec_status),
        .dec_ready  (1'b1),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(SW_HALF) clk_sw = ~clk_sw;

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [39:0] west [0:LINES-1];
    logic [39:0] east [0:LINES-1];
    int          west_count = 0;
    int          east_count = 0;
    int          pause_line = -1;
    int          resume_cycles;
    int          pace;
    bit          resumed;
    string       name;

    initial begin
        int symbols;

        if (!$value$plusargs("case=%s", name)) name = "pause";
        if (!$value$plusargs("resume=%d", resume_cycles)) resume_cycles = 100000;
        if (!$value$plusargs("pace=%d", pace)) pace = GAP;
        resumed = resume_cycles == 0;
        for (int i = 0; i < LINES; i++) west[i] = END_LINE;
        for (int i = 0; i < LINES; i++) east[i] = END_LINE;
        $readmemh({"tests/cases/", name, ".in.hex"}, west);
        if (`TB_PHASE_STATES == 4) begin
            $readmemh({"tests/cases/", name, ".ps4.out.hex"}, east);
        end else begin
            $readmemh({"tests/cases/", name, ".out.hex"}, east);
        end
        while (west_count < LINES && west[west_count] !== END_LINE) west_count++;
        while (east_count < LINES && east[east_count] !== END_LINE) east_count++;

        // First line held back
        symbols = 0;
        for (int i = 0; i < west_count; i++) begin
            if (west[i][39:36] == PAUSE_BURST && !west[i][34]) begin
                symbols++;
                if (symbols == PAUSE_BEATS) pause_line = i + 1;
            end
        end
        $display("case %s: %0d west beats, %0d east words, pause before line %0d, resume %0d cycles after the first burst, pace %0d",
                 name, west_count, east_count, pause_line, resume_cycles, pace);
    end

    // ------------------------------------------------------------------------
    // Reset and west port
    // ------------------------------------------------------------------------

    int cycle = 0;
    int sent = 0;
    int last_sent = -1000;
    int first_eob = -1;

    always @(posedge clk_core) cycle <= cycle + 1;

    initial begin
        repeat (20) @(posedge clk_core);
        rst_core_n = 1'b1;
        rst_sw_n = 1'b1;
    end

    // End of the pause
    always @(posedge clk_core) begin
        if (sent == pause_line && first_eob >= 0 && cycle >= first_eob + resume_cycles) begin
            resumed <= 1'b1;
        end
    end

    int gap;

    assign gap = (west[sent][39:36] == PAUSE_BURST && !west[sent][34]) ? pace : GAP;

    always @(negedge clk_core) begin
        if (rst_core_n && sent < west_count && cycle - last_sent >= gap
            && !(sent == pause_line && !resumed)) begin
            sym_valid <= 1'b1;
            sym_cfg   <= west[sent][34];
            sym_eob   <= west[sent][33];
            sym_sob   <= west[sent][32];
            sym_data  <= west[sent][31:0];
        end else begin
            sym_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (sym_valid && sym_ready) begin
            sent <= sent + 1;
            last_sent <= cycle;
            if (sym_eob && first_eob < 0) begin
                first_eob <= cycle;
                $display("last symbol beat of burst 0 at core cycle %0d", cycle);
            end
            if (sent + 1 == pause_line) begin
                $display("source paused at core cycle %0d", cycle);
            end
        end
    end

    always @(posedge resumed) begin
        $display("source resumed at core cycle %0d", cycle);
    end

    // ------------------------------------------------------------------------
    // East port check
    // ------------------------------------------------------------------------

    int received = 0;
    int mismatches = 0;
    int first_status = -1;

    always @(posedge clk_sw) begin
        if (dec_valid) begin
            if (received >= east_count) begin
                mismatches++;
                $display("extra word %08x status %0d sob %0d", dec_data, dec_status, dec_sob);
            end else if ({dec_status, dec_sob, dec_data} !== east[received][33:0]) begin
                mismatches++;
                if (mismatches <= 10) begin
                    $display("word %0d of burst %0d: got status %0d sob %0d %08x, want %09x",
                             received, east[received][39:36], dec_status, dec_sob, dec_data,
                             east[received][33:0]);
                end
            end
            if (dec_status) begin
                $display("status %08x at core cycle %0d", dec_data, cycle);
                if (first_status < 0) first_status = cycle;
            end
            received++;
        end
    end

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    int latency;
    bit in_time;

    initial begin
        wait (rst_core_n);
        while (received < east_count && cycle < CYCLE_LIMIT) @(posedge clk_core);
        repeat (500) @(posedge clk_core);

        latency = first_status - first_eob;
        in_time = first_eob >= 0 && first_status >= 0 && latency <= LATENCY_LIMIT;
        if (first_status < 0) begin
            $display("burst 0 left no status word");
        end else begin
            $display("latency of burst 0: %0d core cycles, limit %0d", latency, LATENCY_LIMIT);
        end
        $display("%0d of %0d west beats sent, %0d of %0d east words received, %0d mismatches",
                 sent, west_count, received, east_count, mismatches);
        if (pause_line > 0 && resumed && in_time && sent == west_count
            && received == east_count && mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
