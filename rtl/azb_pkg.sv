// Constants shared by the detector's modules.
package azb_pkg;

  // BLOCK AND RECORD
  localparam int SAMPLE_BITS = 11;
  localparam int BLOCK_BITS = 16 * SAMPLE_BITS;
  localparam int RECORD_BITS = 64;

  // REGION
  localparam int BEATS = 96;            // 64 luma, 16 Cb, 16 Cr blocks
  localparam int BEAT_BITS = 7;
  localparam int ENTRY_BITS = 6;        // entry in one buffer half
  localparam int ADDR_BITS = 8;         // decision buffer and issue list
  localparam int REGION_BITS = 8;

  // REQUEST WORD
  localparam int REQ_PAIR_LSB = 0;
  localparam int REQ_COMP_LSB = 5;
  localparam int REQ_LANES_LSB = 7;
  localparam int REQ_LAST = 12;
  localparam int REQ_TAG_LSB = 16;
  localparam int TAG_BITS = 16;

  // ISSUE LIST
  localparam int LIST_DEPTH = 256;

  // STATUS BITS
  localparam int STATUS_CUT = 0;
  localparam int STATUS_STRAY = 1;
  localparam int STATUS_NOHALF = 2;
  localparam int STATUS_LISTFULL = 3;
  localparam int STATUS_MISSING = 4;
  localparam int STATUS_DISABLED = 5;

endpackage
