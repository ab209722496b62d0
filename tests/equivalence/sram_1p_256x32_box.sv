// Single-port SRAM wrapper as a box

(* blackbox *)
module jte_sram_1p_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);
endmodule
