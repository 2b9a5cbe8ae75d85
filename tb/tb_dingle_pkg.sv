// ---------------------------------------------------------------------------
// tb_dingle_pkg.sv : register map and random source for the testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package tb_dingle_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_COMMIT      = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE  = 12'h008;
  localparam logic [11:0] ADDR_PLANE_A     = 12'h00C;
  localparam logic [11:0] ADDR_PLANE_B     = 12'h010;
  localparam logic [11:0] ADDR_PLANE_C     = 12'h014;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h018;
  localparam logic [11:0] ADDR_DEPTH       = 12'h01C;
  localparam logic [11:0] ADDR_SPARE0      = 12'h020;
  localparam logic [11:0] ADDR_SPARE1      = 12'h024;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h028;
  localparam logic [11:0] ADDR_STATUS      = 12'h02C;

  localparam int REGISTERS = 12;

  localparam logic [31:0] ID_VALUE = 32'h5450_5301;

  // reset value and field mask by word index (offset / 4)
  function automatic logic [31:0] reset_value(int index);
    case (index)
      0:       return ID_VALUE;
      2:       return 32'h0300_0400;
      6:       return 32'h0000_0040;
      7:       return 32'h0000_0008;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int index);
    case (index)
      2:         return 32'h07FF_07FF;
      3, 4, 5:   return 32'h0000_FFFF;
      6:         return 32'h0000_0FFF;
      7:         return 32'h0000_003F;
      10:        return 32'h0000_FFFF;
      11:        return 32'h0000_0007;
      default:   return 32'h0;
    endcase
  endfunction

  function automatic string register_name(int index);
    case (index)
      0:  return "ID";
      1:  return "COMMIT";
      2:  return "FRAME_SIZE";
      3:  return "PLANE_A";
      4:  return "PLANE_B";
      5:  return "PLANE_C";
      6:  return "THRESHOLD";
      7:  return "DEPTH";
      8:  return "SPARE0";
      9:  return "SPARE1";
      10: return "FRAME_COUNT";
      11: return "STATUS";
      default: return "unmapped";
    endcase
  endfunction

  // working registers, word indices 2 to 7
  localparam int WORKING_FIRST = 2;
  localparam int WORKING_LAST  = 7;

  // ==========================================================================
  // Records and flags
  // ==========================================================================

  localparam logic [3:0] RECORD_FRAME_END = 4'd15;

  // frame-end record flags in STATUS bit order
  function automatic logic [2:0] record_flags(logic [63:0] record);
    return {record[41], record[42], record[43]};
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A private generator keeps the sequence the same in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 64'h0)
      random_state = 64'h1;
  endfunction

  function automatic logic [31:0] random_word();
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (random_word() % 100) < percent;
  endfunction

endpackage
