// ----------------------------------------------------------------------------
// ring_word.svh : register ring word layout for the testbench
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Word layout
// ----------------------------------------------------------------------------
// {write, address[7:0], data[31:0], status[1:0]}, bit 0 leaves first
localparam int RING_WORD_BITS     = 43;
localparam int RING_SETTLE_CYCLES = 16;
localparam int RING_POLL_GAP      = 40;
localparam int RING_POLL_LIMIT    = 2000;

localparam int RING_STATUS_BUSY    = 0;
localparam int RING_STATUS_DONE    = 1;
localparam int RING_STATUS_REFUSED = 2;
localparam int RING_STATUS_ABORTED = 3;

function automatic logic [RING_WORD_BITS-1:0] ring_pack(input logic write, input logic [7:0] address,
                                                        input logic [31:0] wdata);
  return {write, address, wdata, 2'b00};
endfunction

function automatic logic [RING_WORD_BITS-1:0] ring_blank_word();
  return '0;
endfunction

function automatic logic ring_bit_in(input logic [RING_WORD_BITS-1:0] word, input int index);
  return word[index];
endfunction

task automatic ring_bit_out(inout logic [RING_WORD_BITS-1:0] word, input int index, input logic value);
  word[index] = value;
endtask

function automatic int ring_status(input logic [RING_WORD_BITS-1:0] word);
  if ($isunknown(word[1:0])) begin
    return -1;
  end
  return int'(word[1:0]);
endfunction

function automatic logic [31:0] ring_rdata(input logic [RING_WORD_BITS-1:0] word);
  return word[33:2];
endfunction

function automatic logic [8:0] ring_name(input logic [RING_WORD_BITS-1:0] word);
  return word[42:34];
endfunction
