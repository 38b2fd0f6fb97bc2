// ============================================================================
// detector_branch.v    Symbol correlations and normalized edge metrics
// ============================================================================

module detector_branch #(
    parameter PHASE_STATES = 8
) (
    input  wire                      clk,
    input  wire [7:0]                sample_i,
    input  wire [7:0]                sample_q,
    input  wire [6:0]                prior0,
    input  wire [6:0]                prior1,
    input  wire [5:0]                penalty,
    output wire [PHASE_STATES*6-1:0] correlation,
    output wire [PHASE_STATES*6-1:0] branch
);

    localparam P    = PHASE_STATES;
    localparam STEP = PHASE_STATES / 4;

    // Reference phasor of state s, scaled by 16
    function signed [13:0] reference_cos;
        input integer states;
        input integer s;
        begin
            if (states == 8) begin
                case (s)
                    0:       reference_cos = 14'sd16;
                    1:       reference_cos = 14'sd11;
                    3:       reference_cos = -14'sd11;
                    4:       reference_cos = -14'sd16;
                    5:       reference_cos = -14'sd11;
                    7:       reference_cos = 14'sd11;
                    default: reference_cos = 14'sd0;
                endcase
            end else begin
                case (s)
                    0:       reference_cos = 14'sd16;
                    2:       reference_cos = -14'sd16;
                    default: reference_cos = 14'sd0;
                endcase
            end
        end
    endfunction

    function signed [13:0] reference_sin;
        input integer states;
        input integer s;
        begin
            if (states == 8) begin
                case (s)
                    1:       reference_sin = 14'sd11;
                    2:       reference_sin = 14'sd16;
                    3:       reference_sin = 14'sd11;
                    5:       reference_sin = -14'sd11;
                    6:       reference_sin = -14'sd16;
                    7:       reference_sin = -14'sd11;
                    default: reference_sin = 14'sd0;
                endcase
            end else begin
                case (s)
                    1:       reference_sin = 14'sd16;
                    3:       reference_sin = -14'sd16;
                    default: reference_sin = 14'sd0;
                endcase
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: cost of each symbol below the best one, max prior - prior(d)
    // ------------------------------------------------------------------------

    wire [6:0] prior0_positive;
    wire [6:0] prior0_negative;
    wire [6:0] prior1_positive;
    wire [6:0] prior1_negative;

    assign prior0_positive = prior0[6] ? 7'd0 : prior0;
    assign prior0_negative = prior0[6] ? -prior0 : 7'd0;
    assign prior1_positive = prior1[6] ? 7'd0 : prior1;
    assign prior1_negative = prior1[6] ? -prior1 : 7'd0;

    // Gray map d = 0, 1, 2, 3 carries bits (0,0), (0,1), (1,1), (1,0)
    reg [7:0] cost [0:3];

    always @(posedge clk) begin
        cost[0] <= {1'b0, prior0_positive} + {1'b0, prior1_positive};
        cost[1] <= {1'b0, prior0_positive} + {1'b0, prior1_negative};
        cost[2] <= {1'b0, prior0_negative} + {1'b0, prior1_negative};
        cost[3] <= {1'b0, prior0_negative} + {1'b0, prior1_positive};
    end

    // ------------------------------------------------------------------------
    // Stage 1: correlation per state, (I*C + Q*S) >> 5, and the best state
    // ------------------------------------------------------------------------

    wire [P*9-1:0] scaled;
    wire [P*P-1:0] beats;
    wire [P-1:0]   best_state;

    genvar s;
    genvar t;
    generate
        for (s = 0; s < P; s = s + 1) begin : g_state
            localparam signed [13:0] COS = reference_cos(P, s);
            localparam signed [13:0] SIN = reference_sin(P, s);

            wire signed [13:0] product;

            assign product          = $signed(sample_i) * COS + $signed(sample_q) * SIN;
            assign scaled[s*9 +: 9] = product[13:5];
        end

        // State s beats state t on a larger value, or on a tie when s < t,
        // so exactly one state beats all others
        for (s = 0; s < P; s = s + 1) begin : g_row
            for (t = 0; t < P; t = t + 1) begin : g_column
                if (t > s) begin : g_compare
                    detector_compare #(
                        .WIDTH   (9),
                        .MODULAR (0)
                    ) u_compare (
                        .a      (scaled[s*9 +: 9]),
                        .b      (scaled[t*9 +: 9]),
                        .a_wins (beats[s*P+t])
                    );
                end else if (t < s) begin : g_mirror
                    assign beats[s*P+t] = ~beats[t*P+s];
                end else begin : g_self
                    assign beats[s*P+t] = 1'b1;
                end
            end

            assign best_state[s] = &beats[s*P +: P];
        end
    endgenerate

    reg [P*9-1:0] scaled_delay;
    reg [P-1:0]   best_delay;

    always @(posedge clk) begin
        scaled_delay <= scaled;
        best_delay   <= best_state;
    end

    // ------------------------------------------------------------------------
    // Stage 2: edge metric per state offset, clamped at -63
    // ------------------------------------------------------------------------

    genvar o;
    generate
        for (o = 0; o < P; o = o + 1) begin : g_offset
            // Symbols that reach offset o with no phase step, a step up or a step down
            localparam HAS_STAY = (o % STEP) == 0;
            localparam HAS_UP   = (((o - 1 + P) % P) % STEP) == 0;
            localparam HAS_DOWN = (((o + 1) % P) % STEP) == 0;
            localparam STAY     = o / STEP;
            localparam UP       = ((o - 1 + P) % P) / STEP;
            localparam DOWN     = ((o + 1) % P) / STEP;

            // Costs are negated metrics, so the smallest wins; 255 and 511
            // stand for an edge that does not exist and always lose
            wire [7:0] stay_cost;
            wire [8:0] step_cost;
            wire [8:0] best_cost;

            if (HAS_STAY) begin : g_stay
                assign stay_cost = cost[STAY];
            end else begin : g_no_stay
                assign stay_cost = 8'd255;
            end

            if (HAS_UP && HAS_DOWN) begin : g_step_both
                wire [7:0] smaller;
                assign smaller   = (cost[UP] < cost[DOWN]) ? cost[UP] : cost[DOWN];
                assign step_cost = {1'b0, smaller} + {3'd0, penalty};
            end else if (HAS_UP) begin : g_step_up
                assign step_cost = {1'b0, cost[UP]} + {3'd0, penalty};
            end else if (HAS_DOWN) begin : g_step_down
                assign step_cost = {1'b0, cost[DOWN]} + {3'd0, penalty};
            end else begin : g_no_step
                assign step_cost = 9'd511;
            end

            assign best_cost = ({1'b0, stay_cost} < step_cost) ? {1'b0, stay_cost} : step_cost;

            // Edge metric plus 63, so 0 to 63 unsigned
            assign branch[o*6 +: 6] = (best_cost > 9'd63) ? 6'd0 : 6'd63 - best_cost[5:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 2: correlation less the best state's, floored at -62
    // ------------------------------------------------------------------------

    wire [8:0] best_partial [0:P];
    wire [8:0] best;

    assign best_partial[0] = 9'd0;

    generate
        for (s = 0; s < P; s = s + 1) begin : g_select
            assign best_partial[s+1] = best_partial[s] | ({9{best_delay[s]}} & scaled_delay[s*9 +: 9]);
        end
    endgenerate

    assign best = best_partial[P];

    // Correlation plus 62, so 0 to 62 unsigned. Scaled values lie in -88 to
    // 88, so the 9-bit sum holds -114 to 62 without wrapping.
    generate
        for (s = 0; s < P; s = s + 1) begin : g_relative
            wire [8:0] relative;

            assign relative              = scaled_delay[s*9 +: 9] - best + 9'd62;
            assign correlation[s*6 +: 6] = relative[8] ? 6'd0 : relative[5:0];
        end
    endgenerate

endmodule
