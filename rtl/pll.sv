// PLL black box

module pll (
    input  logic       REFCLK,
    input  logic       RESET,
    input  logic [5:0] DIVN,
    input  logic [1:0] DIVM,
    output logic       CLKOUT,
    output logic       LOCK
);

endmodule
