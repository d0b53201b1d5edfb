package azb_ref_pkg;

  // REGION LAYOUT
  localparam int REGION_BEATS = 96;
  localparam int REGION_ENTRIES = 48;
  localparam int LUMA_BLOCKS = 64;
  localparam int CHROMA_BLOCKS = 16;
  localparam int MAX_LANES = 5;

  localparam int SATD_LIMIT = 65535;
  localparam longint SUM_LIMIT = (64'd1 << 22) - 1;

  typedef int block_t [16];             // sample (row y, column x) at 4y+x

  typedef struct packed {
    logic [MAX_LANES-1:0][8:0] offset;
    logic [MAX_LANES-1:0] lane_enable;
    logic [7:0] verdict_enable;
  } settings_t;

  typedef struct packed {
    int satd;
    int total;                          // residual sum
    int likely;                         // largest of |C00|, |C01|, |C10|
    int qp;
  } block_facts_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    for (int lane = 0; lane < MAX_LANES; lane++) settings.offset[lane] = 9'd171;
    settings.lane_enable = '1;
    settings.verdict_enable = 8'hFF;
    return settings;
  endfunction

  // QUANTIZER CONSTANTS
  function automatic int scale_factor(int qp);
    case (qp % 6)
      0: return 26214;
      1: return 23302;
      2: return 20560;
      3: return 18396;
      4: return 16384;
      default: return 14564;
    endcase
  endfunction

  function automatic int qbits(int qp, int log2_size);
    return 14 + qp / 6 + 5 - log2_size;
  endfunction

  // 4X4 BLOCK TERMS
  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int hadamard_satd(block_t x);
    int rows [16];
    int total;
    for (int y = 0; y < 4; y++) begin
      int a0 = x[4*y] + x[4*y+1];
      int a1 = x[4*y] - x[4*y+1];
      int a2 = x[4*y+2] + x[4*y+3];
      int a3 = x[4*y+2] - x[4*y+3];
      rows[4*y] = a0 + a2;
      rows[4*y+1] = a1 + a3;
      rows[4*y+2] = a0 - a2;
      rows[4*y+3] = a1 - a3;
    end
    total = 0;
    for (int u = 0; u < 4; u++) begin
      int b0 = rows[u] + rows[4+u];
      int b1 = rows[u] - rows[4+u];
      int b2 = rows[8+u] + rows[12+u];
      int b3 = rows[8+u] - rows[12+u];
      total += magnitude(b0 + b2) + magnitude(b1 + b3) + magnitude(b0 - b2) + magnitude(b1 - b3);
    end
    return total;
  endfunction

  function automatic int residual_sum(block_t x);
    int total = 0;
    for (int i = 0; i < 16; i++) total += x[i];
    return total;
  endfunction

  function automatic int row_sum(block_t x, int y);
    return x[4*y] + x[4*y+1] + x[4*y+2] + x[4*y+3];
  endfunction

  function automatic int dct_c00(block_t x);
    return 2 * residual_sum(x);
  endfunction

  // The first stage rounds every row before the second stage adds them.
  function automatic int dct_c01_rows(block_t x);
    int stage_one = 0;
    for (int y = 0; y < 4; y++)
      stage_one += (83 * x[4*y] + 36 * x[4*y+1] - 36 * x[4*y+2] - 83 * x[4*y+3] + 4) >>> 3;
    return stage_one;
  endfunction

  function automatic int dct_c01(block_t x);
    return (64 * dct_c01_rows(x) + 128) >>> 8;
  endfunction

  function automatic int dct_c10_rows(block_t x);
    return 83 * row_sum(x, 0) + 36 * row_sum(x, 1) - 36 * row_sum(x, 2) - 83 * row_sum(x, 3);
  endfunction

  function automatic int dct_c10(block_t x);
    return (8 * dct_c10_rows(x) + 128) >>> 8;
  endfunction

  function automatic int likely_4x4(block_t x);
    int terms [3];
    int best = 0;
    terms[0] = dct_c00(x);
    terms[1] = dct_c01(x);
    terms[2] = dct_c10(x);
    foreach (terms[k]) if (magnitude(terms[k]) > best) best = magnitude(terms[k]);
    return best;
  endfunction

  function automatic block_facts_t block_facts(block_t x, int qp);
    block_facts_t facts;
    facts.satd = hadamard_satd(x);
    facts.total = residual_sum(x);
    facts.likely = likely_4x4(x);
    facts.qp = qp;
    return facts;
  endfunction

  // BOUNDS
  function automatic longint proven_bound(int log2_size, longint satd_sum);
    case (log2_size)
      2: return 2 * satd_sum + 1;
      3: return ((satd_sum + 1) >>> 1) + 1;
      4: return ((satd_sum * 209 + 1023) >>> 10) + 1;
      default: return ((satd_sum * 61 + 1023) >>> 10) + 1;
    endcase
  endfunction

  function automatic longint dc_magnitude(int log2_size, longint residual_total);
    longint dc;
    case (log2_size)
      3: dc = (residual_total + 1) >>> 1;
      4: dc = (residual_total + 4) >>> 3;
      default: dc = (residual_total + 16) >>> 5;
    endcase
    return dc < 0 ? -dc : dc;
  endfunction

  // ZERO TEST
  function automatic longint rounding_offset(int qp, int log2_size, int fraction);
    return longint'(fraction) << (qbits(qp, log2_size) - 9);
  endfunction

  function automatic bit zero_full(longint bound, int qp, int log2_size, int fraction);
    return bound * scale_factor(qp) + rounding_offset(qp, log2_size, fraction) < (longint'(1) << qbits(qp, log2_size));
  endfunction

  function automatic bit zero_narrow(longint bound, int qp, int log2_size, int fraction);
    int width = 16 - log2_size;
    longint low = bound & ((longint'(1) << width) - 1);
    if ((bound >> width) != 0) return 1'b0;
    return ((low * scale_factor(qp) + rounding_offset(qp, log2_size, fraction)) >> qbits(qp, log2_size)) == 0;
  endfunction

  function automatic bit zero_test(longint bound, int qp, int log2_size, int fraction);
    bit narrow = zero_narrow(bound, qp, log2_size, fraction);
    bit full = zero_full(bound, qp, log2_size, fraction);
    assert (narrow == full)
      else $error("narrowed zero test disagrees: bound %0d qp %0d size %0d fraction %0d", bound, qp, 1 << log2_size, fraction);
    return full;
  endfunction

  // Largest bound that still passes, or -1 when none does.
  function automatic longint largest_zero_bound(int qp, int log2_size, int fraction);
    longint room = (longint'(1) << qbits(qp, log2_size)) - rounding_offset(qp, log2_size, fraction) - 1;
    if (room < 0) return -1;
    return room / longint'(scale_factor(qp));
  endfunction

  // TU POSITIONS
  function automatic int component_of(int beat);
    return beat < LUMA_BLOCKS ? 0 : (beat < LUMA_BLOCKS + CHROMA_BLOCKS ? 1 : 2);
  endfunction

  function automatic int component_base(int component);
    return component == 0 ? 0 : LUMA_BLOCKS + (component - 1) * CHROMA_BLOCKS;
  endfunction

  function automatic bit tu_ends(int beat, int log2_size);
    int component = component_of(beat);
    int index = beat - component_base(component);
    case (log2_size)
      2: return 1'b1;
      3: return index % 4 == 3;
      4: return index % 16 == 15;
      default: return component == 0 && index == 63;
    endcase
  endfunction

  function automatic bit pair_exists(int component, int pair);
    return component == 0 ? pair < 32 : (component < 3 && pair < 8);
  endfunction

  function automatic int pair_entry(int component, int pair);
    return component == 0 ? pair : 32 + (component - 1) * 8 + pair;
  endfunction

  // DECISION RECORD
  function automatic logic [63:0] pair_record(block_facts_t facts [REGION_BEATS], int entry, settings_t settings, int lane);
    logic [63:0] record;
    int even = 2 * entry;
    int odd = even + 1;
    int fraction;
    longint largest;

    record = '0;
    if (!settings.lane_enable[lane]) return record;
    fraction = int'(settings.offset[lane]);

    // block SATDs
    record[15:0] = facts[even].satd > SATD_LIMIT ? 16'(SATD_LIMIT) : 16'(facts[even].satd);
    record[31:16] = facts[odd].satd > SATD_LIMIT ? 16'(SATD_LIMIT) : 16'(facts[odd].satd);

    // Every verdict passes through one call of the zero test, which keeps the compiled bench small.
    largest = 0;
    for (int slot = 0; slot < 10; slot++) begin
      int log2_size = slot < 4 ? 2 : 3 + (slot - 4) / 2;
      int beat = slot < 2 ? even : odd;
      bit likely = slot % 2 == 1;
      int blocks = 1 << (2 * (log2_size - 2));
      longint satd_sum = 0;
      longint residual_total = 0;
      longint bound;
      if (!tu_ends(beat, log2_size)) continue;
      for (int member = beat - blocks + 1; member <= beat; member++) begin
        satd_sum += longint'(facts[member].satd);
        residual_total += longint'(facts[member].total);
      end
      if (!likely) bound = proven_bound(log2_size, satd_sum);
      else if (log2_size == 2) bound = longint'(facts[beat].likely);
      else bound = dc_magnitude(log2_size, residual_total);
      if (log2_size > 2) largest = satd_sum;
      record[32 + slot] = zero_test(bound, facts[beat].qp, log2_size, fraction)
                          & settings.verdict_enable[2 * (log2_size - 2) + (likely ? 1 : 0)];
    end
    record[63:42] = largest > SUM_LIMIT ? 22'(SUM_LIMIT) : 22'(largest);
    return record;
  endfunction

endpackage
