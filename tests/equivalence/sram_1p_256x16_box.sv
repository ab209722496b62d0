// Single-port SRAM wrapper as a box

(* blackbox *)
module jte_sram_1p_256x16 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [15:0] wdata,
    output logic [15:0] rdata
);
endmodule
