`timescale 1ns / 1ps

package hrc_tb_pkg;

  localparam int LANES = 8;
  localparam int MAX_TAPS = 4;
  localparam int HALFBAND_TAPS = 19;
  localparam int ADC_LIMIT = 511;
  localparam real PI = 3.14159265358979323846;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SWAP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_STEP = 12'h010;
  localparam logic [11:0] ADDR_OFFSET = 12'h100;
  localparam logic [11:0] ADDR_WEIGHT = 12'h140;
  localparam logic [11:0] ADDR_TAP = 12'h200;
  localparam logic [11:0] ADDR_EST = 12'h300;
  localparam logic [11:0] ADDR_ACT_OFFSET = 12'h400;
  localparam logic [11:0] ADDR_ACT_WEIGHT = 12'h440;
  localparam logic [11:0] ADDR_ACT_TAP = 12'h500;

  localparam logic [31:0] ID_VALUE = 32'h4852_4301;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic int halfband_coefficient(int k);
    case (k)
      0, 18: return 9;
      2, 16: return -158;
      4, 14: return 743;
      6, 12: return -2444;
      8, 10: return 10042;
      9: return 16384;
      default: return 0;
    endcase
  endfunction

  function automatic int nominal_wi(int lane);
    case (lane)
      0: return 256;
      1: return 181;
      2: return 0;
      3: return -181;
      4: return -256;
      5: return -181;
      6: return 0;
      default: return 181;
    endcase
  endfunction

  function automatic int nominal_wq(int lane);
    return nominal_wi((lane + 2) % LANES);
  endfunction

  function automatic int nominal_tap(int index);
    return (index == 1) ? 1024 : 0;
  endfunction

  // round half away from zero, then saturate to +-(2^(width-1)-1)
  function automatic longint requant(longint value, int drop, int width);
    longint magnitude;
    longint limit;
    magnitude = (value < 0) ? -value : value;
    limit = (longint'(1) <<< (width - 1)) - 1;
    if (drop > 0)
      magnitude = (magnitude + (longint'(1) <<< (drop - 1))) >>> drop;
    if (magnitude > limit)
      magnitude = limit;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  function automatic longint saturate(longint value, int width);
    return requant(value, 0, width);
  endfunction

  function automatic int sign_extend(logic [31:0] field, int width);
    logic [31:0] shifted;
    shifted = field << (32 - width);
    return int'($signed(shifted)) >>> (32 - width);
  endfunction

  function automatic int adc_code(real value);
    int code;
    code = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (code > ADC_LIMIT)
      code = ADC_LIMIT;
    if (code < -ADC_LIMIT - 1)
      code = -ADC_LIMIT - 1;
    return code;
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real decibels(real ratio);
    return 20.0 * $log10(ratio);
  endfunction

endpackage
