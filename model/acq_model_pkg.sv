// Bit-exact reference model of the acquisition engine
package acq_model_pkg;

  localparam int BEATS_PER_BLOCK = 1023;
  localparam int CODE_LENGTH = 1023;
  localparam int POINTS = 256;
  localparam int MAX_CORRELATORS = 144;
  localparam int MAX_BLOCKS = 256;
  localparam int FILL_INDEX = 129;

  // Register map
  localparam bit [7:0] ADDR_INFO           = 8'h00;
  localparam bit [7:0] ADDR_CONTROL        = 8'h04;
  localparam bit [7:0] ADDR_STATUS         = 8'h08;
  localparam bit [7:0] ADDR_BLOCKS         = 8'h0C;
  localparam bit [7:0] ADDR_SHIFT          = 8'h10;
  localparam bit [7:0] ADDR_CARRIER_FREQ   = 8'h14;
  localparam bit [7:0] ADDR_CARRIER_PHASE  = 8'h18;
  localparam bit [7:0] ADDR_CODE_INIT      = 8'h1C;
  localparam bit [7:0] ADDR_CODE_TAPS      = 8'h20;
  localparam bit [7:0] ADDR_CODE_RATE      = 8'h24;
  localparam bit [7:0] ADDR_NAV_BITS       = 8'h28;
  localparam bit [7:0] ADDR_BIT_EDGE       = 8'h2C;
  localparam bit [7:0] ADDR_ROT_FREQ       = 8'h30;
  localparam bit [7:0] ADDR_ROT_RATE       = 8'h34;
  localparam bit [7:0] ADDR_PEAK_POWER     = 8'h40;
  localparam bit [7:0] ADDR_PEAK_INDEX     = 8'h44;
  localparam bit [7:0] ADDR_POWER_SUM_LOW  = 8'h48;
  localparam bit [7:0] ADDR_POWER_SUM_HIGH = 8'h4C;

  localparam bit [31:0] CONTROL_START      = 32'h1;
  localparam bit [31:0] CONTROL_IRQ_ENABLE = 32'h2;

  localparam bit [31:0] STATUS_BUSY          = 32'h01;
  localparam bit [31:0] STATUS_DONE          = 32'h02;
  localparam bit [31:0] STATUS_START_REFUSED = 32'h04;
  localparam bit [31:0] STATUS_NOT_STARTED   = 32'h08;
  localparam bit [31:0] STATUS_CORE_READY    = 32'h10;
  localparam bit [31:0] STATUS_ABORTED       = 32'h20;

  // Configuration of one pass, as register contents
  typedef struct {
    bit [31:0] blocks;
    bit [31:0] shift;
    bit [31:0] carrier_freq;
    bit [31:0] carrier_phase;
    bit [31:0] code_init;
    bit [31:0] code_taps;
    bit [31:0] code_rate;
    bit [31:0] nav_bits;
    bit [31:0] bit_edge;
    bit [31:0] rot_freq;
    bit [31:0] rot_rate;
  } pass_config_t;

  typedef struct {
    bit [31:0] peak_power;
    int        correlator;
    int        bin;
    bit [47:0] power_sum;
  } pass_result_t;

  // Register semantics

  function automatic pass_config_t default_config();
    pass_config_t cfg;
    cfg.blocks        = 32'h07;
    cfg.shift         = 32'h0;
    cfg.carrier_freq  = 32'h0;
    cfg.carrier_phase = 32'h0;
    cfg.code_init     = 32'h03FF03FF;
    cfg.code_taps     = 32'h0602;
    cfg.code_rate     = 32'h0;
    cfg.nav_bits      = 32'h0;
    cfg.bit_edge      = 32'h0;
    cfg.rot_freq      = 32'h0;
    cfg.rot_rate      = 32'h0;
    return cfg;
  endfunction

  function automatic bit is_config_address(bit [7:0] addr);
    return addr[7:2] >= ADDR_BLOCKS[7:2] && addr[7:2] <= ADDR_ROT_RATE[7:2];
  endfunction

  // Value that a configuration register holds after a write of data
  function automatic bit [31:0] stored_value(bit [7:0] addr, bit [31:0] data);
    case ({addr[7:2], 2'b00})
      ADDR_BLOCKS:        return (data[7:0] < 8'd7) ? 32'd7 : {24'b0, data[7:0]};
      ADDR_SHIFT:         return {28'b0, data[3:0]};
      ADDR_CARRIER_FREQ:  return data;
      ADDR_CARRIER_PHASE: return data;
      ADDR_CODE_INIT:     return data & 32'h03FF03FF;
      ADDR_CODE_TAPS:     return data & 32'h00000F0F;
      ADDR_CODE_RATE:     return {8'b0, data[23:0]};
      ADDR_NAV_BITS:      return {18'b0, data[13:0]};
      ADDR_BIT_EDGE:      return (data[4:0] > 5'd19) ? 32'd19 : {27'b0, data[4:0]};
      ADDR_ROT_FREQ:      return {8'b0, data[23:0]};
      ADDR_ROT_RATE:      return {8'b0, data[23:0]};
      default:            return 32'b0;
    endcase
  endfunction

  function automatic void write_config(ref pass_config_t cfg, input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] value = stored_value(addr, data);
    case ({addr[7:2], 2'b00})
      ADDR_BLOCKS:        cfg.blocks = value;
      ADDR_SHIFT:         cfg.shift = value;
      ADDR_CARRIER_FREQ:  cfg.carrier_freq = value;
      ADDR_CARRIER_PHASE: cfg.carrier_phase = value;
      ADDR_CODE_INIT:     cfg.code_init = value;
      ADDR_CODE_TAPS:     cfg.code_taps = value;
      ADDR_CODE_RATE:     cfg.code_rate = value;
      ADDR_NAV_BITS:      cfg.nav_bits = value;
      ADDR_BIT_EDGE:      cfg.bit_edge = value;
      ADDR_ROT_FREQ:      cfg.rot_freq = value;
      ADDR_ROT_RATE:      cfg.rot_rate = value;
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] config_value(pass_config_t cfg, bit [7:0] addr);
    case ({addr[7:2], 2'b00})
      ADDR_BLOCKS:        return cfg.blocks;
      ADDR_SHIFT:         return cfg.shift;
      ADDR_CARRIER_FREQ:  return cfg.carrier_freq;
      ADDR_CARRIER_PHASE: return cfg.carrier_phase;
      ADDR_CODE_INIT:     return cfg.code_init;
      ADDR_CODE_TAPS:     return cfg.code_taps;
      ADDR_CODE_RATE:     return cfg.code_rate;
      ADDR_NAV_BITS:      return cfg.nav_bits;
      ADDR_BIT_EDGE:      return cfg.bit_edge;
      ADDR_ROT_FREQ:      return cfg.rot_freq;
      ADDR_ROT_RATE:      return cfg.rot_rate;
      default:            return 32'b0;
    endcase
  endfunction

  function automatic int blocks_per_pass(pass_config_t cfg);
    return int'(cfg.blocks[7:0]) + 1;
  endfunction

  function automatic bit [31:0] peak_index_value(pass_result_t result);
    return {8'b0, result.bin[7:0], 8'b0, result.correlator[7:0]};
  endfunction

  // Samples and carrier wipeoff

  function automatic int sample_value(bit [1:0] code);
    int magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic void carrier_phasor(bit [1:0] quadrant, output int cr, output int ci);
    case (quadrant)
      2'd0: begin cr =  1; ci =  1; end
      2'd1: begin cr = -1; ci =  1; end
      2'd2: begin cr = -1; ci = -1; end
      default: begin cr =  1; ci = -1; end
    endcase
  endfunction

  function automatic void wipe_sample(bit [3:0] nibble, bit [31:0] phase, output int wiped_i, output int wiped_q);
    int i = sample_value(nibble[1:0]);
    int q = sample_value(nibble[3:2]);
    int cr;
    int ci;
    carrier_phasor(phase[31:30], cr, ci);
    wiped_i = i * cr + q * ci;
    wiped_q = q * cr - i * ci;
  endfunction

  // C/A code

  // Returns chip i for i = 0 to 1022. G1 and G2 are maximal-length, so the
  // chip stream from any start state repeats every 1,023 chips.
  function automatic void ca_chips(bit [9:0] g1_start, bit [9:0] g2_start, int tap1, int tap2,
                                   output bit chips[CODE_LENGTH]);
    bit [9:0] g1 = g1_start;
    bit [9:0] g2 = g2_start;
    for (int i = 0; i < CODE_LENGTH; i++) begin
      bit chip = g1[9];
      if (tap1 >= 1 && tap1 <= 10) chip ^= g2[tap1 - 1];
      if (tap2 >= 1 && tap2 <= 10) chip ^= g2[tap2 - 1];
      chips[i] = chip;
      g1 = {g1[8:0], g1[2] ^ g1[9]};
      g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
  endfunction

  // Tap-chain steps from the code-rate accumulator, for advances 0 to count-1
  function automatic void code_steps(bit [23:0] code_rate, int count, ref int steps[]);
    longint fraction = 0;
    longint rate = longint'(signed'(code_rate));
    steps = new[count];
    for (int a = 0; a < count; a++) begin
      longint sum = fraction + rate;
      if (sum >= (64'sd1 << 24)) begin
        steps[a] = 3;
        fraction = sum - (64'sd1 << 24);
      end else if (sum < 0) begin
        steps[a] = 1;
        fraction = sum + (64'sd1 << 24);
      end else begin
        steps[a] = 2;
        fraction = sum;
      end
    end
  endfunction

  // Formatter

  function automatic int format_sum(int sum, int shift);
    int value = sum;
    if (shift > 0) value = (sum + (1 <<< (shift - 1))) >>> shift;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value;
  endfunction

  // Readout helpers

  function automatic int nav_bit_number(int block, int bit_edge);
    return (block + (20 - bit_edge) % 20) / 20;
  endfunction

  function automatic int bitrev8(int value);
    bit [7:0] forward = value[7:0];
    bit [7:0] reverse;
    for (int i = 0; i < 8; i++) reverse[i] = forward[7 - i];
    return int'(reverse);
  endfunction

  function automatic int halve(int value);
    return (value + 1) >>> 1;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Round half away from zero
  function automatic int round_real(real value);
    if (value >= 0.0) return $rtoi($floor(value + 0.5));
    return -$rtoi($floor(-value + 0.5));
  endfunction

  class acq_model;
    int num_correlators;
    int cos_table[POINTS];
    int sin_table[POINTS];

    // Intermediate results of the last pass
    int blocks;
    bit chips[CODE_LENGTH];
    int tap_index[];
    int raw_i[MAX_CORRELATORS][MAX_BLOCKS];
    int raw_q[MAX_CORRELATORS][MAX_BLOCKS];
    int block_i[MAX_CORRELATORS][MAX_BLOCKS];
    int block_q[MAX_CORRELATORS][MAX_BLOCKS];

    function new(int num_correlators);
      real pi = 3.14159265358979323846;
      this.num_correlators = num_correlators;
      for (int m = 0; m < POINTS; m++) begin
        real angle = 2.0 * pi * real'(m) / real'(POINTS);
        cos_table[m] = round_real(2047.0 * $cos(angle));
        sin_table[m] = round_real(2047.0 * $sin(angle));
      end
    endfunction

    // Half-chip replica value r[index], +1 for chip 0 and -1 for chip 1
    function int replica(int index);
      int chip_index = (index >>> 1) % CODE_LENGTH;
      if (chip_index < 0) chip_index += CODE_LENGTH;
      return chips[chip_index] ? -1 : 1;
    endfunction

    function void make_code(pass_config_t cfg);
      ca_chips(cfg.code_init[9:0], cfg.code_init[25:16], int'(cfg.code_taps[3:0]), int'(cfg.code_taps[11:8]), chips);
    endfunction

    // h(t) for every beat of the pass
    function void make_tap_index(pass_config_t cfg, int beats);
      int steps[];
      int position = FILL_INDEX;
      code_steps(cfg.code_rate[23:0], beats + 2, steps);
      tap_index = new[beats];
      for (int a = 0; a < 2; a++) position += steps[a];
      for (int t = 0; t < beats; t++) begin
        position += steps[t + 2];
        tap_index[t] = position;
      end
    endfunction

    // Block sums of every correlator, raw and formatted
    function void correlate(pass_config_t cfg, bit [15:0] beats[$]);
      int beat_count;
      int shift = int'(cfg.shift[3:0]);
      bit [31:0] phase = cfg.carrier_phase;
      int replica_table[2 * CODE_LENGTH + 2 * MAX_CORRELATORS + 4];
      int table_size = 2 * CODE_LENGTH;

      blocks = blocks_per_pass(cfg);
      beat_count = blocks * BEATS_PER_BLOCK;
      if (beats.size() < beat_count) begin
        $error("model: %0d beats given for %0d blocks", beats.size(), blocks);
        return;
      end

      make_code(cfg);
      make_tap_index(cfg, beat_count);

      // Replica with a margin below index 0, so r[h - c - 1] needs no wrap
      for (int k = 0; k < $size(replica_table); k++)
        replica_table[k] = replica(k - 2 * MAX_CORRELATORS - 2);

      for (int c = 0; c < num_correlators; c++)
        for (int b = 0; b < blocks; b++) begin
          raw_i[c][b] = 0;
          raw_q[c][b] = 0;
        end

      for (int t = 0; t < beat_count; t++) begin
        int block = t / BEATS_PER_BLOCK;
        int early_i = 0;
        int early_q = 0;
        int late_i = 0;
        int late_q = 0;
        int base;

        for (int k = 0; k < 4; k++) begin
          int wiped_i;
          int wiped_q;
          wipe_sample(beats[t][4 * k +: 4], phase, wiped_i, wiped_q);
          phase += cfg.carrier_freq;
          if (k < 2) begin
            early_i += wiped_i;
            early_q += wiped_q;
          end else begin
            late_i += wiped_i;
            late_q += wiped_q;
          end
        end

        base = tap_index[t] % table_size + 2 * MAX_CORRELATORS + 2;
        for (int c = 0; c < num_correlators; c++) begin
          int r_early = replica_table[base - c - 1];
          int r_late = replica_table[base - c];
          raw_i[c][block] += early_i * r_early + late_i * r_late;
          raw_q[c][block] += early_q * r_early + late_q * r_late;
        end
      end

      for (int c = 0; c < num_correlators; c++)
        for (int b = 0; b < blocks; b++) begin
          block_i[c][b] = format_sum(raw_i[c][b], shift);
          block_q[c][b] = format_sum(raw_q[c][b], shift);
        end
    endfunction

    // Word at address block of the SRAM of group, after the last pass
    function bit [127:0] memory_word(int group, int block);
      bit [127:0] word = '0;
      for (int lane = 0; lane < 8; lane++) begin
        int c = 8 * group + lane;
        bit [7:0] sum_i = 8'(block_i[c][block]);
        bit [7:0] sum_q = 8'(block_q[c][block]);
        word[16 * lane +: 16] = {sum_q, sum_i};
      end
      return word;
    endfunction

    // Bit wipeoff, rotation and zero padding for correlator c
    function void fft_input(pass_config_t cfg, int c, output int re[POINTS], output int im[POINTS]);
      bit [23:0] phase = '0;
      bit [23:0] frequency = cfg.rot_freq[23:0];
      int bit_edge = int'(cfg.bit_edge[4:0]);
      for (int b = 0; b < POINTS; b++) begin
        if (b < blocks) begin
          int sum_i = block_i[c][b];
          int sum_q = block_q[c][b];
          int m = int'(phase[23:16]);
          int rotated_re;
          int rotated_im;
          if (cfg.nav_bits[nav_bit_number(b, bit_edge)]) begin
            sum_i = -sum_i;
            sum_q = -sum_q;
          end
          rotated_re = sum_i * cos_table[m] + sum_q * sin_table[m];
          rotated_im = sum_q * cos_table[m] - sum_i * sin_table[m];
          re[b] = (rotated_re + 8) >>> 4;
          im[b] = (rotated_im + 8) >>> 4;
        end else begin
          re[b] = 0;
          im[b] = 0;
        end
        phase += frequency;
        frequency += cfg.rot_rate[23:0];
      end
    endfunction

    function void twiddle(int x_re, int x_im, int e, output int y_re, output int y_im);
      longint c = cos_table[e % POINTS];
      longint s = sin_table[e % POINTS];
      y_re = saturate16((x_re * c + x_im * s + 1024) >>> 11);
      y_im = saturate16((x_im * c - x_re * s + 1024) >>> 11);
    endfunction

    // Radix-2^2 decimation in frequency, in place. Output o is bin bitrev8(o).
    function void fft(ref int re[POINTS], ref int im[POINTS]);
      for (int p = 0; p < 4; p++) begin
        int size = POINTS >> (2 * p);
        int half = size / 2;
        int quarter = size / 4;
        for (int s = 0; s < POINTS; s += size) begin
          // first butterfly
          for (int n = 0; n < half; n++) begin
            int a_re = re[s + n];
            int a_im = im[s + n];
            int c_re = re[s + n + half];
            int c_im = im[s + n + half];
            re[s + n] = halve(a_re + c_re);
            im[s + n] = halve(a_im + c_im);
            re[s + n + half] = halve(a_re - c_re);
            im[s + n + half] = halve(a_im - c_im);
          end

          // second butterfly, -j on the lower half
          for (int h = 0; h < 2; h++)
            for (int n = 0; n < quarter; n++) begin
              int i = s + h * half + n;
              int a_re = re[i];
              int a_im = im[i];
              int c_re = re[i + quarter];
              int c_im = im[i + quarter];
              if (h == 1) begin
                int swap = c_re;
                c_re = c_im;
                c_im = -swap;
              end
              re[i] = halve(a_re + c_re);
              im[i] = halve(a_im + c_im);
              re[i + quarter] = halve(a_re - c_re);
              im[i + quarter] = halve(a_im - c_im);
            end

          // twiddles
          if (p < 3)
            for (int h = 0; h < 2; h++)
              for (int q = 0; q < 2; q++)
                for (int n = 0; n < quarter; n++) begin
                  int i = s + h * half + q * quarter + n;
                  int y_re;
                  int y_im;
                  twiddle(re[i], im[i], n * (h + 2 * q) * (1 << (2 * p)), y_re, y_im);
                  re[i] = y_re;
                  im[i] = y_im;
                end
        end
      end
    endfunction

    // Whole pass from the accepted beats
    function pass_result_t run_pass(pass_config_t cfg, bit [15:0] beats[$]);
      pass_result_t result;
      bit first = 1;
      result.peak_power = 0;
      result.correlator = 0;
      result.bin = 0;
      result.power_sum = 0;

      correlate(cfg, beats);

      for (int c = 0; c < num_correlators; c++) begin
        int re[POINTS];
        int im[POINTS];
        fft_input(cfg, c, re, im);
        fft(re, im);
        for (int o = 0; o < POINTS; o++) begin
          longint power = longint'(re[o]) * re[o] + longint'(im[o]) * im[o];
          bit [31:0] power_word = power[31:0];
          result.power_sum += 48'(power_word);
          if (first || power_word > result.peak_power) begin
            result.peak_power = power_word;
            result.correlator = c;
            result.bin = bitrev8(o);
            first = 0;
          end
        end
      end
      return result;
    endfunction
  endclass

endpackage
