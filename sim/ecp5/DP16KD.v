// Behavioral model of the ECP5 DP16KD block RAM for simulation, equal port widths of 9, 18 or 36 only.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam WIDTH = DATA_WIDTH_A;
  localparam DEPTH = 18432 / WIDTH;
  localparam LOW_BIT = WIDTH == 9 ? 3 : WIDTH == 18 ? 4 : 5;   // lowest word address bit of AD
  localparam BYTES = WIDTH / 9;

  localparam [64*320-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // SUPPORTED CONFIGURATIONS
  // Anything else stops the simulation rather than run on a wrong model.
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || (WIDTH != 9 && WIDTH != 18 && WIDTH != 36))
      $fatal(1, "DP16KD model: port widths %0d and %0d are not supported", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not supported");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: chip select decode other than 0b000 is not supported");
    if (INIT_ALL != 0)
      $fatal(1, "DP16KD model: initial contents other than zero are not supported");
  end

  // PINS
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;

  wire [13-LOW_BIT:0] word_a = address_a[13:LOW_BIT];
  wire [13-LOW_BIT:0] word_b = address_b[13:LOW_BIT];

  // Byte enables sit on the low address pins: AD1:AD0 at width 18, ADA3:ADA0
  // at width 36, where port A only writes and port B only reads.
  wire [3:0] byte_write_a = WIDTH == 9 ? 4'b0001 : WIDTH == 18 ? {2'b00, address_a[1:0]} : address_a[3:0];
  wire [3:0] byte_write_b = WIDTH == 9 ? 4'b0001 : {2'b00, address_b[1:0]};

  wire [35:0] write_word_a = WIDTH == 36 ? {data_in_b, data_in_a} : {18'd0, data_in_a};
  wire [35:0] write_word_b = {18'd0, data_in_b};

  // STORAGE
  // Writes land with a nonblocking assignment, so a read on the other port at
  // the same edge returns the old word.
  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [17:0] out_a;
  reg [17:0] out_b;
  reg [35:0] out_wide;   // both output buses at width 36

  integer index;
  initial begin
    for (index = 0; index < DEPTH; index = index + 1)
      memory[index] = {WIDTH{1'b0}};
    out_a = 18'd0;
    out_b = 18'd0;
    out_wide = 36'd0;
  end

  function [WIDTH-1:0] merge;
    input [WIDTH-1:0] old_word;
    input [WIDTH-1:0] new_word;
    input [3:0]       enables;
    integer lane;
    begin
      merge = old_word;
      for (lane = 0; lane < BYTES; lane = lane + 1)
        if (enables[lane]) merge[lane*9 +: 9] = new_word[lane*9 +: 9];
    end
  endfunction

  // PORT A
  wire reset_a = RESETMODE == "ASYNC" && RSTA;

  always @(posedge clock_a or posedge reset_a)
    if (reset_a) begin
      out_a <= 18'd0;
    end else if (select_a) begin
      if (WEA) begin
        memory[word_a] <= merge(memory[word_a], write_word_a[WIDTH-1:0], byte_write_a);
        if (WRITEMODE_A == "WRITETHROUGH")         out_a <= merge(memory[word_a], write_word_a[WIDTH-1:0], byte_write_a);
        else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= memory[word_a];
      end else if (RSTA) begin
        out_a <= 18'd0;
      end else begin
        out_a <= memory[word_a];
      end
    end

  // PORT B
  wire reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      out_b <= 18'd0;
      out_wide <= 36'd0;
    end else if (select_b) begin
      if (WIDTH != 36 && WEB) begin
        memory[word_b] <= merge(memory[word_b], write_word_b[WIDTH-1:0], byte_write_b);
        if (WRITEMODE_B == "WRITETHROUGH")         out_b <= merge(memory[word_b], write_word_b[WIDTH-1:0], byte_write_b);
        else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= memory[word_b];
      end else if (RSTB) begin
        out_b <= 18'd0;
        out_wide <= 36'd0;
      end else begin
        out_b <= memory[word_b];
        out_wide <= memory[word_b];
      end
    end

  // OUTPUTS
  // At width 36 port A has no read data of its own, and DOA carries the low
  // half of the port B word.
  wire [17:0] data_out_a = WIDTH == 36 ? out_wide[17:0] : out_a;
  wire [17:0] data_out_b = WIDTH == 36 ? out_wide[35:18] : out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
