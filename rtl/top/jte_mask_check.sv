// Band result mask checker

module jte_mask_check (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   enable,
    input  logic [2:0]             mask_set,
    input  logic                   clear_overflow,
    input  logic [11:0]            clear_failures,

    input  logic [3:0]             res_valid,
    input  logic [3:0][1:0]        res_band,
    input  logic [3:0][23:0]       res_pp,
    input  logic [3:0][31:0]       res_ms,

    input  logic                   table_request,
    input  logic                   table_write,
    input  logic [7:0]             table_address,
    input  logic [31:0]            table_wdata,
    output logic                   table_done,
    output logic [31:0]            table_rdata,

    output logic                   sram_enable,
    output logic                   sram_write,
    output logic [7:0]             sram_address,
    output logic [31:0]            sram_wdata,
    input  logic [31:0]            sram_rdata,

    output logic [3:0]             overflow,
    output logic [11:0][31:0]      failures
);

    localparam int DEPTH = 2;

    typedef enum logic [2:0] {
        PICK,
        READ_PP,
        READ_MS,
        COMPARE_PP,
        COMPARE_MS
    } state_t;

    state_t                 state;

    logic [1:0]             queue_band [4][DEPTH];
    logic [23:0]            queue_pp [4][DEPTH];
    logic [31:0]            queue_ms [4][DEPTH];
    logic [3:0]             queue_read;
    logic [3:0]             queue_write;
    logic [3:0][1:0]        queue_fill;
    logic [3:0]             queue_pop;

    logic [1:0]             turn;
    logic [1:0]             chosen;
    logic                   found;
    logic [1:0]             work_lane;
    logic [1:0]             work_band;
    logic [23:0]            work_pp;
    logic [31:0]            work_ms;
    logic [2:0]             work_set;
    logic [31:0]            limit;
    logic                   pp_fail;
    logic                   fail;
    logic [3:0]             work_index;
    logic [3:0]             fail_index;
    logic [31:0]            failed_count;

    logic                   logic_uses_sram;
    logic                   ring_grant;
    logic                   ring_served;
    logic                   ring_read;

    // queue each lane's results straight from its port registers
    for (genvar n = 0; n < 4; n++) begin : g_queue
        always_ff @(posedge clk) begin
            if (enable && res_valid[n] && queue_fill[n] != 2'(DEPTH)) begin
                queue_band[n][queue_write[n]] <= res_band[n];
                queue_pp[n][queue_write[n]] <= res_pp[n];
                queue_ms[n][queue_write[n]] <= res_ms[n];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_read[n] <= '0;
                queue_write[n] <= '0;
                queue_fill[n] <= '0;
                overflow[n] <= 1'b0;
            end else if (!enable) begin
                queue_read[n] <= '0;
                queue_write[n] <= '0;
                queue_fill[n] <= '0;
                if (clear_overflow) begin
                    overflow[n] <= 1'b0;
                end
            end else begin
                logic push;
                push = res_valid[n] && queue_fill[n] != 2'(DEPTH);

                if (push) begin
                    queue_write[n] <= ~queue_write[n];
                end

                if (queue_pop[n]) begin
                    queue_read[n] <= ~queue_read[n];
                end

                queue_fill[n] <= queue_fill[n] + 2'(push) - 2'(queue_pop[n]);

                if (clear_overflow) begin
                    overflow[n] <= 1'b0;
                end else if (res_valid[n] && !push) begin
                    overflow[n] <= 1'b1;
                end
            end
        end
    end

    // pick the next lane in turn
    always_comb begin
        found = 1'b0;
        chosen = turn;
        for (int k = 3; k >= 0; k--) begin
            logic [1:0] candidate;
            candidate = turn + 2'(k);
            if (queue_fill[candidate] != 2'd0) begin
                found = 1'b1;
                chosen = candidate;
            end
        end
    end

    always_comb begin
        queue_pop = '0;
        if (state == PICK && found && enable) begin
            queue_pop[chosen] = 1'b1;
        end
    end

    // check one result against its two limits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= PICK;
            turn <= '0;
            fail <= 1'b0;
            pp_fail <= 1'b0;
        end else begin
            fail <= 1'b0;
            case (state)
                PICK: begin
                    if (found && enable) begin
                        turn <= chosen + 2'd1;
                        state <= READ_PP;
                    end
                end

                READ_PP: state <= READ_MS;

                READ_MS: state <= COMPARE_PP;

                COMPARE_PP: begin
                    pp_fail <= work_pp > limit[23:0];
                    state <= COMPARE_MS;
                end

                COMPARE_MS: begin
                    fail <= (pp_fail | (work_ms > limit)) & (work_band != 2'd3);
                    state <= PICK;
                end

                default: state <= PICK;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == PICK) begin
            work_lane <= chosen;
            work_band <= queue_band[chosen][queue_read[chosen]];
            work_pp <= queue_pp[chosen][queue_read[chosen]];
            work_ms <= queue_ms[chosen][queue_read[chosen]];
            work_set <= mask_set;
        end

        // read the counter ahead of its increment, seeing a clear of this cycle
        if (state == COMPARE_MS) begin
            fail_index <= work_index;
            failed_count <= clear_failures[work_index] ? 32'd0 : failures[work_index];
        end
    end

    assign work_index = 4'(3 * work_lane) + 4'(work_band);

    // capture the table output with no logic in between
    always_ff @(posedge clk) begin
        limit <= sram_rdata;
    end

    // share the table, the checker first
    assign logic_uses_sram = state == READ_PP || state == READ_MS;
    assign ring_grant = table_request & ~ring_served & ~logic_uses_sram;

    always_comb begin
        if (logic_uses_sram) begin
            sram_enable = 1'b1;
            sram_write = 1'b0;
            sram_address = {work_set, work_lane, work_band, state == READ_MS};
        end else begin
            sram_enable = ring_grant;
            sram_write = table_write;
            sram_address = table_address;
        end
    end

    assign sram_wdata = table_wdata;
    assign table_rdata = limit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_served <= 1'b0;
            ring_read <= 1'b0;
            table_done <= 1'b0;
        end else begin
            ring_read <= ring_grant;
            table_done <= ring_read;
            if (ring_grant) begin
                ring_served <= 1'b1;
            end else if (!table_request) begin
                ring_served <= 1'b0;
            end
        end
    end

    // count failures per lane and band through one shared incrementer

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failures <= '0;
        end else begin
            for (int k = 0; k < 12; k++) begin
                if (clear_failures[k]) begin
                    failures[k] <= '0;
                end else if (fail && fail_index == 4'(k) && failed_count != '1) begin
                    failures[k] <= failed_count + 32'd1;
                end
            end
        end
    end

endmodule
