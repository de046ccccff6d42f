// =============================================================================
// bev_tb_pkg.sv
// Testbench constants, test images and file helpers
// =============================================================================

`timescale 1ns/1ps

package bev_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_CONTROL     = 16'h3000;
  localparam logic [15:0] ADDR_STATUS      = 16'h3004;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h3008;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h300C;
  localparam logic [15:0] ADDR_FRAME_BANDS = 16'h3010;
  localparam logic [15:0] ADDR_DECAY       = 16'h3014;
  localparam logic [15:0] ADDR_FILL        = 16'h3018;
  localparam logic [15:0] ADDR_ODO_SPEED   = 16'h301C;
  localparam logic [15:0] ADDR_ODO_YAW     = 16'h3020;
  localparam logic [15:0] ADDR_PRED_GAIN   = 16'h3024;
  localparam logic [15:0] ADDR_GAIN_CTRL   = 16'h3028;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h302C;
  localparam logic [15:0] ADDR_ERRORS      = 16'h3030;
  localparam logic [15:0] ADDR_ROLL        = 16'h3034;
  localparam logic [15:0] ADDR_GAIN_SEED   = 16'h3040;
  localparam logic [15:0] ADDR_GAIN_CUR    = 16'h3080;

  localparam int STATE_HOLD   = 0;
  localparam int STATE_IDLE   = 1;
  localparam int STATE_ACTIVE = 2;

  localparam int TABLE_WORDS      = 1536;
  localparam int TABLE_USED_WORDS = 1362;
  localparam int EV_WORDS         = 2048;
  localparam int CELLS_PER_BAND   = 768 * 16;
  localparam int HOLDOFF_CYCLES   = 256;
  localparam int MAX_LATENCY      = 256;
  localparam int BEV_LATENCY      = 9;

  // Inputs change this long after the clock edge. Flops behind a clock gate
  // are evaluated after the ungated ones in Verilator, so an input that
  // changed at the edge itself would reach them a cycle early.
  localparam realtime DRIVE_DELAY = 1.0;

  // ---------------------------------------------------------------------------
  // Bus codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      RESP_ERROR:   return "ERROR";
      RESP_ABORTED: return "ABORTED";
      default:      return "UNKNOWN";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Test image
  // ---------------------------------------------------------------------------

  // Coordinates are not clamped, so x + 1 and y + 1 may reach 2048.
  function automatic logic [29:0] pixel(input int camera, input int x, input int y);
    int base;
    int luma;
    int blue;
    int red;
    base = 160 + ((x + 2 * y) & 127) + ((((x >> 4) & 7) == 3) ? 480 : 0);
    luma = (base * (8 + camera)) >> 3;
    if (luma > 1023)
      luma = 1023;
    blue = (448 + ((x ^ y) & 63) + 16 * camera) & 1023;
    red  = (384 + ((y >> 1) & 255) + 8 * camera) & 1023;
    return {luma[9:0], blue[9:0], red[9:0]};
  endfunction

  // Image 1 gives every channel a hashed value, so that neighbouring pixels
  // and channels are unrelated. The arithmetic wraps at 32 bits.
  function automatic logic [29:0] noise_pixel(input int camera, input int x, input int y);
    int unsigned hash;
    logic [29:0] value;
    for (int channel = 0; channel < 3; channel++) begin
      hash = x * 40503 + y * 54059 + camera * 7919 + channel * 104729;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 12);
      value[10 * (2 - channel) +: 10] = hash[17:8];
    end
    return value;
  endfunction

  function automatic logic [29:0] image_pixel(input int image, input int camera, input int x,
                                              input int y);
    return (image == 1) ? noise_pixel(camera, x, y) : pixel(camera, x, y);
  endfunction

  // Request {camera[1:0], y[10:0], x[10:0]} to quad {p11, p10, p01, p00}
  function automatic logic [119:0] quad(input logic [23:0] request, input int image);
    int camera;
    int x;
    int y;
    camera = int'(request[23:22]);
    y      = int'(request[21:11]);
    x      = int'(request[10:0]);
    return {image_pixel(image, camera, x + 1, y + 1), image_pixel(image, camera, x, y + 1),
            image_pixel(image, camera, x + 1, y), image_pixel(image, camera, x, y)};
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  // Returns the number of non-empty lines, or -1 when the file cannot be opened.
  function automatic int file_lines(input string path);
    int    handle;
    int    count;
    int    length;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while (!$feof(handle)) begin
      text   = "";
      length = $fgets(text, handle);
      if (length > 0 && text.len() > 0 && text[0] != 8'h0A && text[0] != 8'h0D)
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  // xorshift32, so that both simulators draw the same sequence for a seed
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h9E37_79B9 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
