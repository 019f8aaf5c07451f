// Port shells of the SRAM wrappers, which sit only inside the units that the proof cuts out.
module ppm_sram_2p_512x32 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [8:0]  read_addr,
  output wire [31:0] read_data,
  input  wire        write_enable,
  input  wire [8:0]  write_addr,
  input  wire [31:0] write_data
);
endmodule

module ppm_sram_1p_256x32 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);
endmodule
