// Two-port SRAM wrapper as a box

(* blackbox *)
module jte_sram_2p_256x32 (
    input  logic        write_clk,
    input  logic        write,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);
endmodule
