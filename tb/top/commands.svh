// ----------------------------------------------------------------------------
// commands.svh : command codes of the top-level testbench scripts
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Command word
// ----------------------------------------------------------------------------
// {op[7:0], a[23:0], b[31:0], c[31:0], d[31:0], e[31:0], f[31:0]}
localparam int COMMAND_BITS  = 192;
localparam int COMMAND_WORDS = 4096;
localparam int BEAT_WORDS    = 12288;
localparam int RESULT_WORDS  = 256;

// ----------------------------------------------------------------------------
// Stream script, main clock
// ----------------------------------------------------------------------------
// SEND          a first beat, b count, c period, d lead, e result number + 1 to time
// WAIT_RESULTS  a results taken
// IDLE          a cycles
// WAIT_RING     a ring commands done
// RESET         a mask (bit 0 rst_n, bit 1 ring_rst_n), b delay ps, c length ps
// READY         a ready mode
// END           a results expected in all
localparam logic [7:0] OP_END          = 8'h00;
localparam logic [7:0] OP_SEND         = 8'h01;
localparam logic [7:0] OP_WAIT_RESULTS = 8'h02;
localparam logic [7:0] OP_IDLE         = 8'h03;
localparam logic [7:0] OP_WAIT_RING    = 8'h04;
localparam logic [7:0] OP_RESET        = 8'h05;
localparam logic [7:0] OP_READY        = 8'h06;

// ----------------------------------------------------------------------------
// Ring script, ring clock
// ----------------------------------------------------------------------------
// ACCESS        a {flags, allowed status codes, address}, b write data,
//               c expected read data, d compare mask, e other read data or
//               core reset delay ps, f {write, resets[1:0], reset delay ps[28:0]}
// WAIT_BEATS    a beats sent
// WAIT_STREAM   a stream commands done
localparam logic [7:0] OP_ACCESS            = 8'h10;
localparam logic [7:0] OP_WAIT_BEATS        = 8'h11;
localparam logic [7:0] OP_RING_WAIT_RESULTS = 8'h12;
localparam logic [7:0] OP_WAIT_STREAM       = 8'h13;

// ----------------------------------------------------------------------------
// Access flags, bits 23:16 of a
// ----------------------------------------------------------------------------
localparam int FLAG_EITHER = 0;
localparam int FLAG_SPLIT  = 1;

// ----------------------------------------------------------------------------
// Ready modes
// ----------------------------------------------------------------------------
localparam int READY_RANDOM = 0;
localparam int READY_LOW    = 1;
