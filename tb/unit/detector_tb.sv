// ============================================================================
// detector_tb.sv    Detector unit bench against model bank images
// ============================================================================

module detector_tb;

    parameter PHASE_STATES = 8;

    localparam DEPTH = 512;

    // ------------------------------------------------------------------------
    // Clock, gated engine clock and reset
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic start = 1'b0;
    logic busy;
    logic gate_open;
    wire  gated_clk;

    // Latch-based gate, as the clock_gate wrapper: enable sampled while clk is low
    always_latch begin
        if (!clk) begin
            gate_open = start | busy;
        end
    end

    assign gated_clk = clk & gate_open;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [9:0]  cfg_n = 10'd0;
    logic [2:0]  cfg_rate = 3'd0;
    logic [9:0]  cfg_beats = 10'd0;
    logic [5:0]  cfg_pen = 6'd0;
    logic        first_iter = 1'b0;
    logic        dir = 1'b0;
    logic [9:0]  loaded_beats = 10'd0;
    logic        load_open = 1'b0;

    logic        bwd_active;
    logic [8:0]  bwd_next_addr;
    logic        sym_rd_en;
    logic [8:0]  sym_rd_addr;
    logic [31:0] sym_rd_data;
    logic        xdd_rd_en;
    logic [8:0]  xdd_rd_addr;
    logic [31:0] xdd_rd_data;
    logic        dex_wr_en;
    logic [8:0]  dex_wr_addr;
    logic [31:0] dex_wr_data;
    logic        fmd_en;
    logic        fmd_we;
    logic [8:0]  fmd_addr;
    logic [63:0] fmd_wdata;
    logic [63:0] fmd_rdata;

    detector #(
        .PHASE_STATES (PHASE_STATES)
    ) dut (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .cfg_n         (cfg_n),
        .cfg_rate      (cfg_rate),
        .cfg_beats     (cfg_beats),
        .cfg_pen       (cfg_pen),
        .first_iter    (first_iter),
        .dir           (dir),
        .loaded_beats  (loaded_beats),
        .load_open     (load_open),
        .yield_request (1'b0),
        .busy          (busy),
        .abandoned     (),
        .bwd_active    (bwd_active),
        .bwd_next_addr (bwd_next_addr),
        .sym_rd_en     (sym_rd_en),
        .sym_rd_addr   (sym_rd_addr),
        .sym_rd_data   (sym_rd_data),
        .xdd_rd_en     (xdd_rd_en),
        .xdd_rd_addr   (xdd_rd_addr),
        .xdd_rd_data   (xdd_rd_data),
        .dex_wr_en     (dex_wr_en),
        .dex_wr_addr   (dex_wr_addr),
        .dex_wr_data   (dex_wr_data),
        .fmd_en        (fmd_en),
        .fmd_we        (fmd_we),
        .fmd_addr      (fmd_addr),
        .fmd_wdata     (fmd_wdata),
        .fmd_rdata     (fmd_rdata)
    );

    // ------------------------------------------------------------------------
    // Memories with read latency 3
    // ------------------------------------------------------------------------

    // Request registered at the end of t, macro edge at the end of t+1,
    // capture at the end of t+2, data seen by the engine during t+3 only
    logic [31:0] sym_memory [0:DEPTH-1];
    logic [31:0] xdd_memory [0:DEPTH-1];
    logic [31:0] dex_memory [0:DEPTH-1];
    logic [63:0] fmd_memory [0:DEPTH-1];

    logic [31:0] noise = 32'h1234_5678;

    always @(posedge clk) begin
        noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end

    logic        sym_request;
    logic [8:0]  sym_request_addr;
    logic        sym_macro_valid;
    logic [31:0] sym_macro_out;
    logic        sym_capture_valid;
    logic [31:0] sym_capture;

    logic        xdd_request;
    logic [8:0]  xdd_request_addr;
    logic        xdd_macro_valid;
    logic [31:0] xdd_macro_out;
    logic        xdd_capture_valid;
    logic [31:0] xdd_capture;

    logic        fmd_request;
    logic        fmd_request_write;
    logic [8:0]  fmd_request_addr;
    logic [63:0] fmd_request_data;
    logic        fmd_macro_valid;
    logic [63:0] fmd_macro_out;
    logic        fmd_capture_valid;
    logic [63:0] fmd_capture;

    logic        dex_request;
    logic [8:0]  dex_request_addr;
    logic [31:0] dex_request_data;

    always @(posedge clk) begin
        sym_request       <= sym_rd_en;
        sym_request_addr  <= sym_rd_addr;
        sym_macro_valid   <= sym_request;
        if (sym_request) begin
            sym_macro_out <= sym_memory[sym_request_addr];
        end
        sym_capture_valid <= sym_macro_valid;
        sym_capture       <= sym_macro_out;

        xdd_request       <= xdd_rd_en;
        xdd_request_addr  <= xdd_rd_addr;
        xdd_macro_valid   <= xdd_request;
        if (xdd_request) begin
            xdd_macro_out <= xdd_memory[xdd_request_addr];
        end
        xdd_capture_valid <= xdd_macro_valid;
        xdd_capture       <= xdd_macro_out;

        fmd_request       <= fmd_en;
        fmd_request_write <= fmd_we;
        fmd_request_addr  <= fmd_addr;
        fmd_request_data  <= fmd_wdata;
        fmd_macro_valid   <= fmd_request && !fmd_request_write;
        if (fmd_request && fmd_request_write) begin
            fmd_memory[fmd_request_addr] <= fmd_request_data;
        end else if (fmd_request) begin
            fmd_macro_out <= fmd_memory[fmd_request_addr];
        end
        fmd_capture_valid <= fmd_macro_valid;
        fmd_capture       <= fmd_macro_out;

        dex_request      <= dex_wr_en;
        dex_request_addr <= dex_wr_addr;
        dex_request_data <= dex_wr_data;
        if (dex_request) begin
            dex_memory[dex_request_addr] <= dex_request_data;
        end
    end

    assign sym_rd_data = sym_capture_valid ? sym_capture : noise;
    assign xdd_rd_data = xdd_capture_valid ? xdd_capture : ~noise;
    assign fmd_rdata   = fmd_capture_valid ? fmd_capture : {noise, ~noise};

    // ------------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer cycle = 0;
    integer couples = 0;
    integer beats = 0;
    integer symbol_reads = 0;
    integer prior_reads = 0;
    integer extrinsic_writes = 0;
    integer last_write_cycle = 0;
    integer write_count [0:DEPTH-1];
    logic [9:0] loaded_before = 10'd0;

    function automatic integer beat_of(input logic [8:0] address);
        return dir ? 511 - address : address;
    endfunction

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 40) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        loaded_before <= loaded_beats;
        if (rst_n) begin
            if (!busy && (sym_rd_en || xdd_rd_en || dex_wr_en || fmd_en)) begin
                fail("memory request while busy is low");
            end
            if (sym_rd_en) begin
                symbol_reads <= symbol_reads + 1;
                if (beat_of(sym_rd_addr) >= beats) begin
                    fail($sformatf("SYM read of beat %0d beyond the burst", beat_of(sym_rd_addr)));
                end
                if (load_open && beat_of(sym_rd_addr) >= loaded_before) begin
                    fail($sformatf("SYM read of beat %0d with %0d beats loaded", beat_of(sym_rd_addr), loaded_before));
                end
                if (bwd_active && (sym_rd_addr != bwd_next_addr)) begin
                    fail($sformatf("backward SYM read at %0d while bwd_next_addr is %0d", sym_rd_addr, bwd_next_addr));
                end
            end
            if (xdd_rd_en) begin
                prior_reads <= prior_reads + 1;
                if (first_iter) begin
                    fail("XDD read in the first iteration");
                end
                if (xdd_rd_addr >= couples) begin
                    fail($sformatf("XDD read of couple %0d", xdd_rd_addr));
                end
            end
            if (dex_wr_en) begin
                extrinsic_writes <= extrinsic_writes + 1;
                last_write_cycle <= cycle;
                if (dex_wr_addr >= couples) begin
                    fail($sformatf("DEX write of couple %0d", dex_wr_addr));
                end else begin
                    write_count[dex_wr_addr] <= write_count[dex_wr_addr] + 1;
                end
            end
            if (fmd_en && fmd_we && (fmd_addr >= beats)) begin
                fail($sformatf("FMD write of beat %0d", fmd_addr));
            end
            if (fmd_en && !fmd_we && (fmd_addr >= beats)) begin
                fail($sformatf("FMD read of beat %0d", fmd_addr));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass sequence
    // ------------------------------------------------------------------------

    string  images;
    integer rate;
    integer penalty;
    integer iterations;
    integer direction;
    integer paced;
    integer passes_run = 0;

    logic [31:0] sym_image  [0:DEPTH-1];
    logic [31:0] xdd_image  [0:DEPTH-1];
    logic [31:0] dex_expect [0:DEPTH-1];
    logic [63:0] fmd_expect [0:DEPTH-1];

    // A missing image must fail the run, not leave the expectation unknown
    task automatic load_image(input string path);
        integer handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "FAIL: cannot open %s", path);
        end
        $fclose(handle);
    endtask

    task automatic run_pass(input integer index);
        integer address;
        integer busy_cycles;
        integer reads_expected;
        integer field;
        integer pass_errors;
        logic [7:0] got;
        logic [7:0] want;

        pass_errors = errors;

        // Stale contents the pass must overwrite or ignore
        for (address = 0; address < DEPTH; address = address + 1) begin
            dex_memory[address]  = 32'hBAD0_0000 | address;
            write_count[address] = 0;
        end
        if (index == 0) begin
            for (address = 0; address < DEPTH; address = address + 1) begin
                xdd_memory[address] = 32'h5A5A_5A5A ^ (address * 32'h0101_0101);
                fmd_memory[address] = 64'hDEAD_BEEF_0000_0000 | address;
            end
        end else begin
            load_image($sformatf("%s/pass%02d_xdd.hex", images, index - 1));
            $readmemh($sformatf("%s/pass%02d_xdd.hex", images, index - 1), xdd_image);
            for (address = 0; address < DEPTH; address = address + 1) begin
                xdd_memory[address] = xdd_image[address];
            end
        end
        load_image($sformatf("%s/pass%02d_dex.hex", images, index));
        load_image($sformatf("%s/pass%02d_fmd.hex", images, index));
        $readmemh($sformatf("%s/pass%02d_dex.hex", images, index), dex_expect);
        $readmemh($sformatf("%s/pass%02d_fmd.hex", images, index), fmd_expect);

        // First pass optionally starts before the load is complete
        if (paced != 0 && index == 0) begin
            load_open    = 1'b1;
            loaded_beats = 10'd0;
        end

        @(negedge clk);
        start      = 1'b1;
        cfg_n      = couples[9:0];
        cfg_rate   = rate[2:0];
        cfg_beats  = beats[9:0];
        cfg_pen    = penalty[5:0];
        first_iter = (index == 0);
        dir        = direction[0];
        @(negedge clk);
        start     = 1'b0;
        cfg_n     = 10'h3ff;
        cfg_beats = 10'h3ff;
        busy_cycles = 1;
        symbol_reads = 0;
        prior_reads = 0;
        extrinsic_writes = 0;

        while (busy) begin
            @(negedge clk);
            busy_cycles = busy_cycles + 1;
            if (load_open && (busy_cycles % 8 == 0)) begin
                if (loaded_beats + 1 >= beats) begin
                    loaded_beats = beats[9:0];
                    load_open    = 1'b0;
                end else begin
                    loaded_beats = loaded_beats + 10'd1;
                end
            end
            if (busy_cycles > 20000) begin
                fail("busy never falls");
                break;
            end
        end
        repeat (4) @(negedge clk);

        // Counts and bank contents
        if (symbol_reads != 2 * beats) begin
            fail($sformatf("pass %0d: %0d SYM reads, expected %0d", index, symbol_reads, 2 * beats));
        end
        reads_expected = (index == 0) ? 0 : 2 * couples;
        if (prior_reads != reads_expected) begin
            fail($sformatf("pass %0d: %0d XDD reads, expected %0d", index, prior_reads, reads_expected));
        end
        if (extrinsic_writes != couples) begin
            fail($sformatf("pass %0d: %0d DEX writes, expected %0d", index, extrinsic_writes, couples));
        end
        for (address = 0; address < couples; address = address + 1) begin
            if (write_count[address] !== 1) begin
                fail($sformatf("pass %0d: DEX couple %0d written %0d times", index, address, write_count[address]));
            end
            for (field = 0; field < 4; field = field + 1) begin
                got  = dex_memory[address][8*field +: 8];
                want = dex_expect[address][8*field +: 8];
                if (got !== want) begin
                    fail($sformatf("pass %0d: DEX couple %0d field %0d is %0d, model %0d",
                                   index, address, field, $signed(got), $signed(want)));
                end
            end
        end
        for (address = 0; address < beats; address = address + 1) begin
            if (fmd_memory[address] !== fmd_expect[address]) begin
                fail($sformatf("pass %0d: FMD beat %0d is %016h, model %016h",
                               index, address, fmd_memory[address], fmd_expect[address]));
            end
        end
        $display("pass %0d: %0d busy cycles, %0d DEX writes, %0d XDD reads, %s",
                 index, busy_cycles, extrinsic_writes, prior_reads,
                 (errors == pass_errors) ? "match" : "MISMATCH");
        passes_run = passes_run + 1;
    endtask

    initial begin
        integer address;
        integer index;

        if (!$value$plusargs("images=%s", images)) begin
            $fatal(1, "missing +images");
        end
        if (!$value$plusargs("n=%d", couples) || !$value$plusargs("rate=%d", rate)
            || !$value$plusargs("beats=%d", beats) || !$value$plusargs("pen=%d", penalty)
            || !$value$plusargs("iterations=%d", iterations)) begin
            $fatal(1, "missing configuration plusargs");
        end
        if (!$value$plusargs("dir=%d", direction)) begin
            direction = 0;
        end
        if (!$value$plusargs("paced=%d", paced)) begin
            paced = 0;
        end

        // Symbol bank in the burst's address direction
        load_image($sformatf("%s/sym.hex", images));
        $readmemh($sformatf("%s/sym.hex", images), sym_image);
        for (address = 0; address < DEPTH; address = address + 1) begin
            sym_memory[address] = 32'hEEEE_EEEE;
        end
        for (address = 0; address < beats; address = address + 1) begin
            sym_memory[(direction != 0) ? 511 - address : address] = sym_image[address];
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (busy !== 1'b0 || bwd_active !== 1'b0 || dex_wr_en !== 1'b0) begin
            fail("outputs not idle after reset");
        end

        for (index = 0; index < 2 * iterations; index = index + 2) begin
            run_pass(index);
        end

        if (passes_run == 0) begin
            fail("no pass ran");
        end
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors over %0d passes", errors, passes_run);
        end
        $display("PASS: %0d detector passes, PHASE_STATES %0d, N %0d, rate code %0d, dir %0d, paced %0d",
                 passes_run, PHASE_STATES, couples, rate, direction, paced);
        $finish;
    end

endmodule
