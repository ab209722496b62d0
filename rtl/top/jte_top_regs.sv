// Top register file

module jte_top_regs (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   valid,
    input  logic                   write,
    input  logic [7:0]             address,
    input  logic [31:0]            wdata,
    output logic [31:0]            rdata,

    output logic                   bonded,
    output logic                   prbs_enable,
    output logic                   mask_enable,
    output logic [2:0]             mask_set,
    output logic                   capture_enable,
    output logic                   capture_all,
    output logic [1:0]             capture_lane,
    output logic [3:0]             capture_decimation,

    output logic [1:0]             capture_release,
    output logic                   clear_align_errors,
    output logic                   clear_lock_losses,
    output logic                   clear_prbs_errors,
    output logic                   clear_mask_overflow,
    output logic [11:0]            clear_mask_failures,
    output logic                   clear_capture_overruns,

    input  logic                   deskew_lock,
    input  logic [2:0]             deskew_state,
    input  logic [3:0]             deskew_framed,
    input  logic [3:0]             deskew_stopped,
    input  logic [3:0][6:0]        deskew_lead,
    input  logic [31:0]            align_errors,
    input  logic [31:0]            lock_losses,
    input  logic                   prbs_running,
    input  logic                   prbs_lock,
    input  logic [31:0]            prbs_errors,
    input  logic [3:0]             mask_overflow,
    input  logic [11:0][31:0]      mask_failures,
    input  logic [1:0]             capture_full,
    input  logic                   capture_fill_buffer,
    input  logic                   capture_stopped,
    input  logic [7:0]             capture_index,
    input  logic [31:0]            capture_overruns,
    input  logic [31:0]            capture_entries,
    input  logic [15:0]            ring_dropped
);

    localparam logic [31:0] IDENTIFICATION = 32'h4A54_0121;

    logic write_strobe;

    assign write_strobe = valid & write;

    // write the control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bonded <= 1'b0;
            prbs_enable <= 1'b1;
            mask_enable <= 1'b0;
            mask_set <= '0;
            capture_enable <= 1'b0;
            capture_all <= 1'b0;
            capture_lane <= '0;
            capture_decimation <= '0;
        end else if (write_strobe) begin
            case (address)
                8'h01: begin
                    bonded <= wdata[0];
                    prbs_enable <= wdata[1];
                end

                8'h10: begin
                    mask_enable <= wdata[0];
                    mask_set <= wdata[10:8];
                end

                8'h30: begin
                    capture_enable <= wdata[0];
                    capture_all <= wdata[1];
                    capture_lane <= wdata[3:2];
                    capture_decimation <= wdata[11:8];
                end

                default: ;
            endcase
        end
    end

    // pulse releases and counter clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_release <= '0;
            clear_align_errors <= 1'b0;
            clear_lock_losses <= 1'b0;
            clear_prbs_errors <= 1'b0;
            clear_mask_overflow <= 1'b0;
            clear_mask_failures <= '0;
            clear_capture_overruns <= 1'b0;
        end else begin
            capture_release <= (write_strobe && address == 8'h31) ? wdata[1:0] : 2'b00;
            clear_align_errors <= write_strobe && address == 8'h04;
            clear_lock_losses <= write_strobe && address == 8'h05;
            clear_prbs_errors <= write_strobe && address == 8'h09;
            clear_mask_overflow <= write_strobe && address == 8'h11;
            clear_capture_overruns <= write_strobe && address == 8'h33;
            for (int lane = 0; lane < 4; lane++) begin
                for (int band = 0; band < 3; band++) begin
                    clear_mask_failures[3 * lane + band] <= write_strobe && address == 8'h20 + 8'(4 * lane + band);
                end
            end
        end
    end

    // read back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else if (valid) begin
            rdata <= '0;
            case (address)
                8'h00: rdata <= IDENTIFICATION;
                8'h01: rdata <= {30'd0, prbs_enable, bonded};
                8'h02: rdata <= {20'd0, deskew_stopped, deskew_framed, deskew_state, deskew_lock};
                8'h03: rdata <= {1'b0, deskew_lead[3], 1'b0, deskew_lead[2], 1'b0, deskew_lead[1], 1'b0, deskew_lead[0]};
                8'h04: rdata <= align_errors;
                8'h05: rdata <= lock_losses;
                8'h08: rdata <= {30'd0, prbs_lock, prbs_running};
                8'h09: rdata <= prbs_errors;
                8'h10: rdata <= {21'd0, mask_set, 7'd0, mask_enable};
                8'h11: rdata <= {28'd0, mask_overflow};
                8'h30: rdata <= {20'd0, capture_decimation, 4'd0, capture_lane, capture_all, capture_enable};
                8'h32: rdata <= {16'd0, capture_index, 4'd0, capture_stopped, capture_fill_buffer, capture_full};
                8'h33: rdata <= capture_overruns;
                8'h34: rdata <= capture_entries;
                8'h40: rdata <= {16'd0, ring_dropped};
                default: begin
                    if (address[7:4] == 4'h2 && address[1:0] != 2'd3) begin
                        rdata <= mask_failures[4'(3 * address[3:2]) + 4'(address[1:0])];
                    end
                end
            endcase
        end
    end

endmodule
