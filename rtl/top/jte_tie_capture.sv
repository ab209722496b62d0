// TIE capture buffers

module jte_tie_capture (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic             all_lanes,
    input  logic [1:0]       lane_select,
    input  logic [3:0]       decimation,
    input  logic [1:0]       release_buffer,
    input  logic             clear_overruns,

    input  logic [3:0]       tie_valid,
    input  logic [3:0][23:0] tie_sample,

    input  logic             table_request,
    input  logic             table_buffer,
    input  logic [7:0]       table_address,
    output logic             table_done,
    output logic [63:0]      table_rdata,

    output logic [1:0]       sram_enable,
    output logic [1:0]       sram_write,
    output logic [1:0][7:0]  sram_address,
    output logic [63:0]      sram_wdata,
    input  logic [1:0][63:0] sram_rdata,

    output logic [1:0]       full,
    output logic             fill_buffer,
    output logic             stopped,
    output logic [7:0]       fill_index,
    output logic [31:0]      overruns,
    output logic [31:0]      entries
);

    logic              enable_previous;
    logic              start;

    logic [6:0]        period_cycle;
    logic [31:0]       period;
    logic              period_carry;
    logic [3:0][3:0]   skip_count;
    logic [3:0]        keep;
    logic [3:0]        hold_valid;
    logic [3:0][23:0]  hold_sample;
    logic [3:0][31:0]  hold_index;
    logic [3:0]        lost;
    logic [2:0]        lost_count;
    logic [32:0]       lost_total;

    logic              writing;
    logic [1:0]        full_next;
    logic              fill_next;
    logic [1:0]        write_lane;
    logic [3:0]        written;

    logic [1:0][63:0]  read_data;
    logic              ring_grant;
    logic              ring_served;
    logic              ring_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_previous <= 1'b0;
        end else begin
            enable_previous <= enable;
        end
    end

    assign start = enable & ~enable_previous;

    // Count TIE sample periods since capture was enabled in two 16-bit halves. The carry into the
    // upper half is taken one cycle ahead, so both halves step together and no adder spans 32 bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_cycle <= '0;
            period <= '0;
            period_carry <= 1'b0;
        end else if (start) begin
            period_cycle <= '0;
            period <= '0;
            period_carry <= 1'b0;
        end else begin
            period_cycle <= period_cycle + 7'd1;
            period_carry <= &period[15:0];
            if (period_cycle == 7'd127) begin
                period[15:0] <= period[15:0] + 16'd1;
                if (period_carry) begin
                    period[31:16] <= period[31:16] + 16'd1;
                end
            end
        end
    end

    // pick the lowest lane with a held sample
    always_comb begin
        write_lane = '0;
        for (int n = 3; n >= 0; n--) begin
            if (hold_valid[n]) begin
                write_lane = 2'(n);
            end
        end
    end

    assign writing = |hold_valid & ~full[fill_buffer];
    assign written = writing ? (4'b0001 << write_lane) : 4'b0000;

    // decimate and hold each lane's samples
    for (genvar n = 0; n < 4; n++) begin : g_lane
        always_comb begin
            keep[n] = 1'b0;
            if (enable && tie_valid[n] && (all_lanes || lane_select == n)) begin
                keep[n] = skip_count[n] == decimation;
            end
        end

        assign lost[n] = keep[n] & hold_valid[n] & ~written[n];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                skip_count[n] <= '0;
                hold_valid[n] <= 1'b0;
            end else if (start) begin
                skip_count[n] <= '0;
                hold_valid[n] <= 1'b0;
            end else begin
                if (enable && tie_valid[n] && (all_lanes || lane_select == n)) begin
                    skip_count[n] <= keep[n] ? 4'd0 : skip_count[n] + 4'd1;
                end

                if (keep[n] && !lost[n]) begin
                    hold_valid[n] <= 1'b1;
                end else if (written[n]) begin
                    hold_valid[n] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (keep[n] && !lost[n]) begin
                hold_sample[n] <= tie_sample[n];
                hold_index[n] <= period;
            end
        end
    end

    // Decide the full flags and the buffer to fill
    // The fill buffer moves with the flag that fills or frees a buffer, so it always names a free
    // buffer while there is one, and stopped holds only while both are full.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (writing && fill_buffer == 1'(b) && fill_index == 8'hFF) begin
                full_next[b] = 1'b1;
            end else if (release_buffer[b]) begin
                full_next[b] = 1'b0;
            end else begin
                full_next[b] = full[b];
            end
        end
        fill_next = (full_next[fill_buffer] && !full_next[~fill_buffer]) ? ~fill_buffer : fill_buffer;
    end

    // write one entry per cycle into the buffer being filled
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= '0;
            fill_buffer <= 1'b0;
            fill_index <= '0;
        end else if (start) begin
            full <= '0;
            fill_buffer <= 1'b0;
            fill_index <= '0;
        end else begin
            if (writing) begin
                fill_index <= fill_index + 8'd1;
            end
            full <= full_next;
            fill_buffer <= fill_next;
        end
    end

    assign stopped = &full;
    assign sram_wdata = {hold_index[write_lane], 6'd0, write_lane, hold_sample[write_lane]};

    // count entries and lost samples
    jte_counter #(.WIDTH(32)) u_entries (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (start),
        .increment (writing),
        .count     (entries)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= '0;
        end else begin
            lost_count <= 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);
        end
    end

    assign lost_total = {1'b0, overruns} + {30'd0, lost_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overruns <= '0;
        end else if (clear_overruns) begin
            overruns <= '0;
        end else if (lost_count != 3'd0) begin
            overruns <= lost_total[32] ? 32'hFFFF_FFFF : lost_total[31:0];
        end
    end

    // share each buffer, the writer first
    assign ring_grant = table_request & ~ring_served & ~(writing & (fill_buffer == table_buffer));

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (writing && fill_buffer == 1'(b)) begin
                sram_enable[b] = 1'b1;
                sram_write[b] = 1'b1;
                sram_address[b] = fill_index;
            end else begin
                sram_enable[b] = ring_grant && table_buffer == 1'(b);
                sram_write[b] = 1'b0;
                sram_address[b] = table_address;
            end
        end
    end

    // capture each buffer output with no logic in between
    always_ff @(posedge clk) begin
        read_data <= sram_rdata;
    end

    assign table_rdata = read_data[table_buffer];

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

endmodule
