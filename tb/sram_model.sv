// 512 x 64 SRAM macro as the kit's behavioural model, with faults that the bench switches on
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  reg [63:0] memory [0:511];
  reg [63:0] dr_r;
  int number = -1;

  // port select by A_BIST_EN
  wire [8:0]  addr_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din_mux = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] bm_mux = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        men_mux = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen_mux = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren_mux = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        clk_mux = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // macro number from the instance name: line_ram[k] is macro k, crc_ram is macro 6
  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = -1;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == "line_ram")
        at = i + 8;
    if (at >= 0) begin
      for (int i = at; i < path.len() && number < 0; i++)
        if (path[i] >= "0" && path[i] <= "9")
          number = path[i] - "0";
    end else begin
      for (int i = 0; i + 7 <= path.len(); i++)
        if (path.substr(i, i + 6) == "crc_ram")
          number = 6;
    end
    edpb_tb_pkg::register_macro(number, path);
  end

  always @(posedge clk_mux) begin
    logic [63:0] old_word;
    logic [63:0] new_word;
    if (men_mux == 1'b1 && wen_mux == 1'b1) begin
      old_word = memory[addr_mux];
      new_word = (old_word & ~bm_mux) | (din_mux & bm_mux);
      if (edpb_tb_pkg::memory_faults.size() > 0) begin
        new_word = edpb_tb_pkg::faulty_word(number, int'(addr_mux), new_word);

        // coupling: a rising aggressor bit forces the victim bit
        foreach (edpb_tb_pkg::memory_faults[i])
          if (edpb_tb_pkg::memory_faults[i].macro == number && edpb_tb_pkg::memory_faults[i].kind == edpb_tb_pkg::FAULT_COUPLING)
            if (edpb_tb_pkg::memory_faults[i].aggressor == int'(addr_mux))
              if (!old_word[edpb_tb_pkg::memory_faults[i].aggressor_bit] && new_word[edpb_tb_pkg::memory_faults[i].aggressor_bit])
                memory[edpb_tb_pkg::memory_faults[i].address][edpb_tb_pkg::memory_faults[i].bit_index] <= edpb_tb_pkg::memory_faults[i].value;
      end
      memory[addr_mux] <= new_word;
      if (ren_mux == 1'b1)
        dr_r <= new_word;
    end else if (men_mux == 1'b1 && ren_mux == 1'b1) begin
      if (edpb_tb_pkg::memory_faults.size() > 0)
        dr_r <= edpb_tb_pkg::faulty_word(number, int'(addr_mux), memory[addr_mux]);
      else
        dr_r <= memory[addr_mux];
    end
  end

  assign A_DOUT = dr_r;

endmodule
