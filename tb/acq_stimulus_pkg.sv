// Seeded noise and a synthetic GPS satellite, as 16-bit stream beats
package acq_stimulus_pkg;

  import acq_model_pkg::*;

  localparam real SAMPLE_RATE = 4.092e6;
  localparam real CHIP_RATE = 1.023e6;
  localparam real CARRIER_CYCLES_PER_CHIP = 1540.0;
  localparam real PI = 3.14159265358979323846;

  // splitmix64, so that every simulator draws the same stream from a seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state += 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit [31:0] word();
      return next() >> 32;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // Box-Muller pair with unit variance
    function void gaussian_pair(output real a, output real b);
      real u = uniform();
      real v = uniform();
      real radius;
      if (u < 1.0e-300) u = 1.0e-300;
      radius = $sqrt(-2.0 * $ln(u));
      a = radius * $cos(2.0 * PI * v);
      b = radius * $sin(2.0 * PI * v);
    endfunction
  endclass

  // 2-bit sign and magnitude code of one component
  function automatic bit [1:0] quantise(real value, real threshold);
    bit negative = value < 0.0;
    bit big = (negative ? -value : value) >= threshold;
    return {negative, big};
  endfunction

  class satellite;
    // C/A code of the satellite (PRN 1 by default)
    bit [9:0] g1_start = 10'h3FF;
    bit [9:0] g2_start = 10'h3FF;
    int tap1 = 2;
    int tap2 = 6;

    // Correlator that sees the code aligned, with the code rate matched
    int correlator = 40;

    real doppler_hz = 0.0;
    real carrier_phase = 0.3;
    real amplitude = 0.1;
    real threshold = 1.0;

    // Navigation bits, 20 blocks each from bit_edge on
    bit [13:0] nav_bits = '0;
    int bit_edge = 0;

    // Blocks that carry the signal, noise elsewhere
    int first_block = 0;
    int last_block = MAX_BLOCKS - 1;

    function real code_doppler();
      return doppler_hz / CARRIER_CYCLES_PER_CHIP;
    endfunction

    // CODE_RATE word that tracks the code Doppler
    function bit [23:0] code_rate_word();
      return 24'(round_real(2.0 * code_doppler() / CHIP_RATE * 16777216.0));
    endfunction

    function bit [31:0] carrier_freq_word(real hz);
      longint step = longint'(round_real(hz / SAMPLE_RATE * 4294967296.0));
      return step[31:0];
    endfunction

    function bit [31:0] code_init_word();
      return {6'b0, g2_start, 6'b0, g1_start};
    endfunction

    function bit [31:0] code_taps_word();
      return {20'b0, 4'(tap2), 4'b0, 4'(tap1)};
    endfunction

    // Appends blocks x 1,023 beats to beats. Beat t of correlator c sees
    // chip 67 + t - c/2 at zero code rate, so the signal starts there.
    function void make_beats(random_source noise, int blocks, ref bit [15:0] beats[$]);
      bit chips[CODE_LENGTH];
      real start_chip = real'(134 - correlator) / 2.0 + 0.1;
      real chips_per_sample = (1.0 + code_doppler() / CHIP_RATE) / 4.0;
      real radians_per_sample = 2.0 * PI * doppler_hz / SAMPLE_RATE;

      ca_chips(g1_start, g2_start, tap1, tap2, chips);

      for (int t = 0; t < blocks * BEATS_PER_BLOCK; t++) begin
        int block = t / BEATS_PER_BLOCK;
        bit [15:0] beat;
        for (int k = 0; k < 4; k++) begin
          longint n = 4 * longint'(t) + k;
          real noise_i;
          real noise_q;
          real value_i;
          real value_q;
          noise.gaussian_pair(noise_i, noise_q);
          value_i = noise_i;
          value_q = noise_q;
          if (block >= first_block && block <= last_block) begin
            real position = start_chip + real'(n) * chips_per_sample;
            longint chip_number = longint'($floor(position));
            int chip_index = int'(chip_number % CODE_LENGTH);
            real symbol = chips[chip_index < 0 ? chip_index + CODE_LENGTH : chip_index] ? -1.0 : 1.0;
            real angle = radians_per_sample * real'(n) + carrier_phase;
            if (nav_bits[nav_bit_number(block, bit_edge)]) symbol = -symbol;
            value_i += amplitude * symbol * $cos(angle);
            value_q += amplitude * symbol * $sin(angle);
          end
          beat[4 * k +: 4] = {quantise(value_q, threshold), quantise(value_i, threshold)};
        end
        beats.push_back(beat);
      end
    endfunction
  endclass

endpackage
