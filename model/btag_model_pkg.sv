package btag_model_pkg;
  import btag_pkg::*;

  // LIMITS
  localparam int TEMPLATE_BINS = 1024;
  localparam int MASS_BINS = 64;
  localparam int REACH = 127;
  localparam int SIGNIFICANCE_MAX = 4096 * 255;
  localparam int LLR_MAX = 8388607;
  localparam int EDGE_NEVER = 'hFFFFF;   // above SIGNIFICANCE_MAX, so never counted
  localparam int ENGINE_WINDOW_BASE = 'h1000;

  // FIELDS
  typedef struct {
    bit valid;
    bit quality;
    int eta;
    int phi;
    int d0;
    int z0;
    int isd0;
    int isz0;
  } track_t;

  typedef struct {
    bit empty;
    int mass_bin;
    int eta;
    int phi;
  } seed_t;

  // WORD BUILDERS
  function automatic int sign_extend(logic [31:0] value, int width);
    logic [31:0] mask;
    mask = 32'hFFFF_FFFF << width;
    if (value[width-1])
      return int'(value | mask);
    return int'(value & ~mask);
  endfunction

  function automatic logic [TRACK_W-1:0] track_word(track_t track);
    logic [TRACK_W-1:0] word;
    word = '0;
    word[TRK_VALID] = track.valid;
    word[TRK_QUALITY] = track.quality;
    word[TRK_ETA_HI:TRK_ETA_LO] = track.eta[9:0];
    word[TRK_PHI_HI:TRK_PHI_LO] = track.phi[9:0];
    word[TRK_D0_HI:TRK_D0_LO] = track.d0[12:0];
    word[TRK_Z0_HI:TRK_Z0_LO] = track.z0[12:0];
    word[TRK_ISD0_HI:TRK_ISD0_LO] = track.isd0[7:0];
    word[TRK_ISZ0_HI:TRK_ISZ0_LO] = track.isz0[7:0];
    return word;
  endfunction

  function automatic track_t track_fields(logic [TRACK_W-1:0] word);
    track_t track;
    track.valid = word[TRK_VALID];
    track.quality = word[TRK_QUALITY];
    track.eta = sign_extend(32'(word[TRK_ETA_HI:TRK_ETA_LO]), 10);
    track.phi = int'(word[TRK_PHI_HI:TRK_PHI_LO]);
    track.d0 = sign_extend(32'(word[TRK_D0_HI:TRK_D0_LO]), 13);
    track.z0 = sign_extend(32'(word[TRK_Z0_HI:TRK_Z0_LO]), 13);
    track.isd0 = int'(word[TRK_ISD0_HI:TRK_ISD0_LO]);
    track.isz0 = int'(word[TRK_ISZ0_HI:TRK_ISZ0_LO]);
    return track;
  endfunction

  function automatic logic [SEED_W-1:0] seed_word(seed_t seed);
    logic [SEED_W-1:0] word;
    word = '0;
    word[SEED_EMPTY] = seed.empty;
    word[SEED_MASS_HI:SEED_MASS_LO] = seed.mass_bin[5:0];
    word[SEED_ETA_HI:SEED_ETA_LO] = seed.eta[9:0];
    word[SEED_PHI_HI:SEED_PHI_LO] = seed.phi[9:0];
    return word;
  endfunction

  function automatic seed_t seed_fields(logic [SEED_W-1:0] word);
    seed_t seed;
    seed.empty = word[SEED_EMPTY];
    seed.mass_bin = int'(word[SEED_MASS_HI:SEED_MASS_LO]);
    seed.eta = sign_extend(32'(word[SEED_ETA_HI:SEED_ETA_LO]), 10);
    seed.phi = int'(word[SEED_PHI_HI:SEED_PHI_LO]);
    return seed;
  endfunction

  function automatic logic [SCORE_W-1:0] score_word(bit last, bit empty, int jet, int event_number, int llr);
    logic [SCORE_W-1:0] word;
    word = '0;
    word[SCORE_LAST] = last;
    word[SCORE_EMPTY] = empty;
    word[SCORE_JET_HI:SCORE_JET_LO] = jet[3:0];
    word[SCORE_EVENT_HI:SCORE_EVENT_LO] = event_number[1:0];
    word[LLR_W-1:0] = llr[LLR_W-1:0];
    return word;
  endfunction

  function automatic logic [SCORE_W-1:0] engine_score_word(bit empty, longint sum);
    logic [SCORE_W-1:0] word;
    word[31] = empty;
    word[30:0] = sum[30:0];
    return word;
  endfunction

  function automatic logic [31:0] vertex_entry(int b_density, int light_density);
    logic [31:0] word;
    word = '0;
    word[27:14] = b_density[13:0];
    word[13:0] = light_density[13:0];
    return word;
  endfunction

  function automatic logic [63:0] template_word(int b1, int l1, int b0, int l0);
    return {b1[15:0], l1[15:0], b0[15:0], l0[15:0]};
  endfunction

  // CONE MATCH
  function automatic bit cone_match(track_t track, seed_t seed, int r2, output bit neg_eta, output bit neg_phi);
    int deta;
    int dphi;
    deta = track.eta - seed.eta;
    dphi = (track.phi - seed.phi) & 1023;
    if (dphi >= 512)
      dphi -= 1024;
    neg_eta = deta > 0;
    neg_phi = dphi > 0;
    if (!track.valid)
      return 1'b0;
    if (deta < -REACH || deta > REACH || dphi < -REACH || dphi > REACH)
      return 1'b0;
    return deta * deta + dphi * dphi <= r2;
  endfunction

  // SIGNIFICANCE AND BINS
  function automatic int significance(int impact, bit negate, int inverse_sigma);
    return (negate ? -impact : impact) * inverse_sigma;
  endfunction

  function automatic int magnitude_bin(int value, int edges[EDGES]);
    int magnitude;
    int count;
    magnitude = value < 0 ? -value : value;
    count = 0;
    for (int k = 0; k < EDGES; k++)
      if (magnitude >= edges[k])
        count++;
    return count;
  endfunction

  function automatic int quantize(int value, int edges[EDGES]);
    int m;
    m = magnitude_bin(value, edges);
    return value >= 0 ? 16 + m : 15 - m;
  endfunction

  function automatic int bin_number(int zbin, int dbin);
    return zbin * 32 + dbin;
  endfunction

  function automatic int bank_of(int bin);
    return ((bin >> 5) & 1) * 2 + (bin & 1);
  endfunction

  function automatic int word_of(int bin);
    return ((bin >> 6) & 15) * 16 + ((bin >> 1) & 15);
  endfunction

  // Magnitude bins that some significance can reach, one bit each.
  function automatic logic [15:0] reachable_magnitudes(int edges[EDGES]);
    logic [15:0] reach;
    reach = '0;
    reach[magnitude_bin(0, edges)] = 1'b1;
    for (int k = 0; k < EDGES; k++)
      if (edges[k] <= SIGNIFICANCE_MAX)
        reach[magnitude_bin(edges[k], edges)] = 1'b1;
    return reach;
  endfunction

  // TEMPLATE TERMS
  function automatic int track_term(logic [63:0] word, bit quality);
    int b;
    int light;
    if (quality) begin
      b = sign_extend(32'(word[63:48]), 16);
      light = sign_extend(32'(word[47:32]), 16);
    end else begin
      b = sign_extend(32'(word[31:16]), 16);
      light = sign_extend(32'(word[15:0]), 16);
    end
    return b - light;
  endfunction

  function automatic int vertex_term(logic [27:0] entry);
    return sign_extend(32'(entry[27:14]), 14) - sign_extend(32'(entry[13:0]), 14);
  endfunction

  function automatic int saturate(longint sum);
    if (sum > longint'(LLR_MAX))
      return LLR_MAX;
    if (sum < -longint'(LLR_MAX))
      return -LLR_MAX;
    return int'(sum);
  endfunction

  // ENGINE SETTINGS
  class btag_settings;
    int d0_edges[EDGES];
    int z0_edges[EDGES];
    int r2;
    logic [63:0] templates[TEMPLATE_BINS];
    bit template_loaded[TEMPLATE_BINS];
    logic [27:0] vertex[MASS_BINS];
    bit vertex_loaded[MASS_BINS];
    logic [31:0] held_low;

    function new();
      for (int k = 0; k < EDGES; k++) begin
        d0_edges[k] = EDGE_NEVER;
        z0_edges[k] = EDGE_NEVER;
      end
      r2 = 0;
      held_low = '0;
      for (int i = 0; i < TEMPLATE_BINS; i++) begin
        templates[i] = '0;
        template_loaded[i] = 1'b0;
      end
      for (int i = 0; i < MASS_BINS; i++) begin
        vertex[i] = '0;
        vertex_loaded[i] = 1'b0;
      end
    endfunction

    // Applies one engine-window write as the engines decode it.
    function void write(logic [11:0] address, logic [31:0] data);
      int bin;
      int index;
      index = int'(address);
      if (address < 12'h800) begin
        bin = int'(address[10:1]);
        if (!address[0]) begin
          held_low = data;
        end else begin
          templates[bin] = {data, held_low};
          template_loaded[bin] = 1'b1;
        end
      end else if (address >= CFG_VERTEX_BASE && address < CFG_VERTEX_BASE + 64) begin
        vertex[address[5:0]] = data[27:0];
        vertex_loaded[address[5:0]] = 1'b1;
      end else if (index >= int'(CFG_D0_EDGE_BASE) && index < int'(CFG_D0_EDGE_BASE) + EDGES) begin
        d0_edges[index - int'(CFG_D0_EDGE_BASE)] = int'(data[EDGE_W-1:0]);
      end else if (index >= int'(CFG_Z0_EDGE_BASE) && index < int'(CFG_Z0_EDGE_BASE) + EDGES) begin
        z0_edges[index - int'(CFG_Z0_EDGE_BASE)] = int'(data[EDGE_W-1:0]);
      end else if (address == CFG_R2) begin
        r2 = int'(data[R2_W-1:0]);
      end
    endfunction

    function int bin_of(track_t track, bit neg_eta, bit neg_phi);
      int dbin;
      int zbin;
      dbin = quantize(significance(track.d0, neg_phi, track.isd0), d0_edges);
      zbin = quantize(significance(track.z0, neg_eta, track.isz0), z0_edges);
      return bin_number(zbin, dbin);
    endfunction
  endclass

  // EVENTS
  class btag_event;
    logic [BEAT_W-1:0] beats[$];
    logic [SEED_W-1:0] seeds[$];
    string label;

    function int jet_count();
      int count;
      count = 0;
      foreach (seeds[i])
        if (!seeds[i][SEED_EMPTY])
          count++;
      return count;
    endfunction
  endclass

  // JET SUM
  // Reports a template bin or vertex entry that was never loaded, because its SRAM content is unknown.
  function automatic longint jet_sum(btag_settings settings, btag_event event_data, seed_t seed,
                                     output int matched, output int unloaded);
    longint sum;
    track_t track;
    bit neg_eta;
    bit neg_phi;
    int bin;
    sum = 0;
    matched = 0;
    unloaded = 0;
    for (int beat = 0; beat < event_data.beats.size() && beat < MAX_BEATS; beat++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        track = track_fields(event_data.beats[beat][slot*TRACK_W +: TRACK_W]);
        if (cone_match(track, seed, settings.r2, neg_eta, neg_phi)) begin
          bin = settings.bin_of(track, neg_eta, neg_phi);
          if (!settings.template_loaded[bin])
            unloaded++;
          sum += longint'(track_term(settings.templates[bin], track.quality));
          matched++;
        end
      end
    end
    if (!settings.vertex_loaded[seed.mass_bin])
      unloaded++;
    sum += longint'(vertex_term(settings.vertex[seed.mass_bin]));
    return sum;
  endfunction

  // Score words of one event, with the event field left at zero.
  function automatic void expected_scores(btag_settings settings, btag_event event_data,
                                          ref logic [SCORE_W-1:0] scores[$], output int unloaded, output int matched);
    seed_t jets[$];
    seed_t seed;
    longint sum;
    int jet_matched;
    int missing;
    scores.delete();
    unloaded = 0;
    matched = 0;
    foreach (event_data.seeds[i]) begin
      seed = seed_fields(event_data.seeds[i]);
      if (!seed.empty && jets.size() < MAX_JETS)
        jets.push_back(seed);
    end
    if (jets.size() == 0) begin
      scores.push_back(score_word(1'b1, 1'b1, 0, 0, 0));
      return;
    end
    foreach (jets[j]) begin
      sum = jet_sum(settings, event_data, jets[j], jet_matched, missing);
      unloaded += missing;
      matched += jet_matched;
      scores.push_back(score_word(j == jets.size() - 1, 1'b0, j, 0, saturate(sum)));
    end
  endfunction

  // RANDOM SOURCE
  // A generator of its own keeps the stimulus the same in every simulator and in gate-level runs.
  class btag_random;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = 64'(longint'(high) - longint'(low) + 1);
      return low + int'(next() % span);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function bit chance(real probability);
      return uniform() < probability;
    endfunction

    function real gauss(real sigma);
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-12)
        u1 = 1.0e-12;
      u2 = uniform();
      return sigma * $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction

    function real exponential(real mean);
      real u;
      u = uniform();
      if (u < 1.0e-12)
        u = 1.0e-12;
      return -mean * $ln(u);
    endfunction
  endclass

  // EVENT GENERATOR
  typedef enum int {
    STYLE_JETS,        // jets in a pile-up background
    STYLE_FULL_CONE,   // every track within reach of every jet
    STYLE_ONE_BANK,    // isolated jets, significances never negative
    STYLE_ONE_BIN      // zero inverse sigmas, so every track has significance 0
  } style_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  class btag_generator;
    btag_random rng;
    int mass_bins[$];
    real jet_spread;          // steps, about 0.13 in eta and phi
    real jet_fraction;
    real b_fraction;
    real displaced_fraction;
    real quality_chance;

    function new(int unsigned seed);
      rng = new(seed);
      mass_bins = {0};
      jet_spread = 22.0;
      jet_fraction = 0.75;
      b_fraction = 0.3;
      displaced_fraction = 0.5;
      quality_chance = 0.7;
    endfunction

    function seed_t jet_seed(int eta, int phi);
      seed_t seed;
      seed.empty = 1'b0;
      seed.mass_bin = mass_bins[rng.range(0, mass_bins.size() - 1)];
      seed.eta = eta;
      seed.phi = phi & 1023;
      return seed;
    endfunction

    // An empty seed carries random fields, which must be ignored.
    function logic [SEED_W-1:0] empty_seed_word();
      logic [SEED_W-1:0] word;
      word = SEED_W'(rng.next());
      word[SEED_EMPTY] = 1'b1;
      return word;
    endfunction

    // Prompt tracks spread by their resolution. Displaced tracks of b jets are signed so that
    // they lie ahead of the primary vertex along the jet axis.
    function void impact(bit displaced, int dphi, int deta, ref track_t track);
      real sigma_d0;
      real sigma_z0;
      real d0;
      real z0;
      sigma_d0 = real'(rng.range(10, 60));
      sigma_z0 = real'(rng.range(20, 120));
      track.isd0 = clamp(int'(256.0 / sigma_d0), 1, 255);
      track.isz0 = clamp(int'(256.0 / sigma_z0), 1, 255);
      d0 = rng.gauss(sigma_d0);
      z0 = rng.gauss(sigma_z0);
      if (displaced) begin
        d0 += (dphi > 0 ? -1.0 : 1.0) * rng.exponential(250.0);
        z0 += (deta > 0 ? -1.0 : 1.0) * rng.exponential(400.0);
      end
      track.d0 = clamp(int'(d0), -4095, 4095);
      track.z0 = clamp(int'(z0), -4095, 4095);
    endfunction

    function track_t jet_track(seed_t seed, bit b_jet, int limit);
      track_t track;
      int deta;
      int dphi;
      deta = clamp(int'(rng.gauss(jet_spread)), -limit, limit);
      dphi = clamp(int'(rng.gauss(jet_spread)), -limit, limit);
      track.valid = 1'b1;
      track.quality = rng.chance(quality_chance);
      track.eta = clamp(seed.eta + deta, -512, 511);
      track.phi = (seed.phi + dphi) & 1023;
      impact(b_jet && rng.chance(displaced_fraction), dphi, deta, track);
      return track;
    endfunction

    function track_t background_track();
      track_t track;
      track.valid = 1'b1;
      track.quality = rng.chance(0.5);
      track.eta = rng.range(-420, 420);
      track.phi = rng.range(0, 1023);
      impact(1'b0, 0, 0, track);
      return track;
    endfunction

    // Empty slots carry random fields.
    function track_t empty_slot();
      return track_fields({1'b0, 63'(rng.next())});
    endfunction

    function void pack(track_t tracks[$], btag_event event_data);
      logic [BEAT_W-1:0] beat;
      int beats;
      beats = (tracks.size() + SLOTS - 1) / SLOTS;
      if (beats == 0)
        beats = 1;
      for (int b = 0; b < beats; b++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (b * SLOTS + slot < tracks.size())
            beat[slot*TRACK_W +: TRACK_W] = track_word(tracks[b*SLOTS+slot]);
          else
            beat[slot*TRACK_W +: TRACK_W] = track_word(empty_slot());
        end
        event_data.beats.push_back(beat);
      end
    endfunction

    function btag_event make_event(int track_count, int jet_count, style_t style);
      btag_event event_data;
      seed_t seeds[$];
      bit b_jet[$];
      track_t tracks[$];
      track_t track;
      int positions[$];
      int jet;
      bit neg_eta;
      bit neg_phi;
      event_data = new();

      // SEEDS
      for (int j = 0; j < jet_count; j++) begin
        case (style)
          STYLE_FULL_CONE: seeds.push_back(jet_seed(rng.range(-20, 20), rng.range(-20, 20)));
          STYLE_ONE_BANK: begin
            // Seeds sit on a grid 256 steps apart, so no track is within reach of two jets.
            if (positions.size() == 0)
              for (int p = 0; p < 16; p++)
                positions.push_back(p);
            positions.shuffle();
            seeds.push_back(jet_seed(-384 + 256 * (positions[0] / 4), 256 * (positions[0] % 4)));
            void'(positions.pop_front());
          end
          default: seeds.push_back(jet_seed(rng.range(-380, 380), rng.range(0, 1023)));
        endcase
        b_jet.push_back(rng.chance(b_fraction));
      end

      // TRACKS
      for (int i = 0; i < track_count; i++) begin
        case (style)
          STYLE_FULL_CONE: begin
            track = jet_track(jet_seed(0, 0), 1'b1, 60);
          end
          STYLE_ONE_BANK: begin
            jet = rng.range(0, jet_count - 1);
            track = jet_track(seeds[jet], b_jet[jet], 100);
            void'(cone_match(track, seeds[jet], 0, neg_eta, neg_phi));
            if ((neg_phi && track.d0 > 0) || (!neg_phi && track.d0 < 0))
              track.d0 = -track.d0;
            if ((neg_eta && track.z0 > 0) || (!neg_eta && track.z0 < 0))
              track.z0 = -track.z0;
          end
          default: begin
            if (jet_count > 0 && rng.chance(jet_fraction)) begin
              jet = rng.range(0, jet_count - 1);
              track = jet_track(seeds[jet], b_jet[jet], 127);
            end else begin
              track = background_track();
            end
            if (style == STYLE_ONE_BIN) begin
              track.isd0 = 0;
              track.isz0 = 0;
            end
          end
        endcase
        tracks.push_back(track);
      end

      pack(tracks, event_data);
      foreach (seeds[j])
        event_data.seeds.push_back(seed_word(seeds[j]));
      if (jet_count == 0)
        event_data.seeds.push_back(empty_seed_word());
      event_data.label = $sformatf("%0d tracks, %0d jets", track_count, jet_count);
      return event_data;
    endfunction
  endclass

  // SELF CHECK
  // Hand-worked cases of the scoring arithmetic; returns the number of failures.
  function automatic int self_check();
    int failures;
    int edges[EDGES];
    track_t track;
    seed_t seed;
    bit neg_eta;
    bit neg_phi;
    int sd;
    int sz;
    int dbin;
    int zbin;
    int bin;
    failures = 0;

    // cone and signs with phi wrap
    track = '{valid: 1, quality: 1, eta: 10, phi: 1020, d0: -100, z0: 50, isd0: 20, isz0: 10};
    seed = '{empty: 0, mass_bin: 3, eta: 0, phi: 5};
    if (!cone_match(track, seed, 181, neg_eta, neg_phi) || cone_match(track, seed, 180, neg_eta, neg_phi))
      failures++;
    if (neg_eta !== 1'b1 || neg_phi !== 1'b0)
      failures++;

    // significance and bins
    for (int k = 0; k < EDGES; k++)
      edges[k] = EDGE_NEVER;
    edges[0] = 256;
    edges[1] = 1024;
    edges[2] = 4096;
    sd = significance(track.d0, neg_phi, track.isd0);
    sz = significance(track.z0, neg_eta, track.isz0);
    dbin = quantize(sd, edges);
    zbin = quantize(sz, edges);
    bin = bin_number(zbin, dbin);
    if (sd != -2000 || sz != -500 || dbin != 13 || zbin != 14 || bin != 461)
      failures++;
    if (bank_of(bin) != 1 || word_of(bin) != 118)
      failures++;
    if (quantize(0, edges) != 16 || quantize(256, edges) != 17 || quantize(-256, edges) != 14)
      failures++;

    // unordered and duplicate edges
    edges[0] = EDGE_NEVER;
    edges[1] = EDGE_NEVER;
    edges[2] = EDGE_NEVER;
    edges[4] = 100;
    edges[8] = 50;
    edges[13] = 50;
    if (magnitude_bin(75, edges) != 2 || magnitude_bin(-100, edges) != 3 || magnitude_bin(49, edges) != 0)
      failures++;
    if (reachable_magnitudes(edges) != 16'b1101)
      failures++;

    // largest significance stays below an unused edge
    if (significance(-4096, 1'b1, 255) != SIGNIFICANCE_MAX || magnitude_bin(-SIGNIFICANCE_MAX, edges) != 3)
      failures++;

    // reach
    track.eta = 128;
    track.phi = 0;
    seed.eta = 0;
    seed.phi = 0;
    if (cone_match(track, seed, 32767, neg_eta, neg_phi))
      failures++;
    track.eta = 0;
    track.phi = 1024 - 127;
    if (!cone_match(track, seed, 16129, neg_eta, neg_phi) || cone_match(track, seed, 16128, neg_eta, neg_phi))
      failures++;
    track.valid = 1'b0;
    if (cone_match(track, seed, 32767, neg_eta, neg_phi))
      failures++;

    // template and vertex terms
    if (track_term(template_word(100, -50, -7, 3), 1'b1) != 150 || track_term(template_word(100, -50, -7, 3), 1'b0) != -10)
      failures++;
    if (track_term(template_word(32767, -32768, 0, 0), 1'b1) != 65535)
      failures++;
    if (vertex_term(28'(vertex_entry(-8192, 8191))) != -16383)
      failures++;

    // saturation and words
    if (saturate(9000000) != LLR_MAX || saturate(-9000000) != -LLR_MAX || saturate(-8388607) != -8388607)
      failures++;
    if (score_word(1'b1, 1'b0, 5, 2, -1) != 32'h96FF_FFFF)
      failures++;
    if (score_word(1'b1, 1'b1, 0, 3, 0) != 32'hC300_0000)
      failures++;
    if (engine_score_word(1'b0, -2) != 32'h7FFF_FFFE)
      failures++;
    track = '{valid: 1, quality: 0, eta: -512, phi: 1023, d0: -4096, z0: 4095, isd0: 255, isz0: 1};
    if (track_word(track) != 64'hA00F_FE00_0FFF_FF01)
      failures++;
    track = track_fields(track_word(track));
    if (track.eta != -512 || track.phi != 1023 || track.d0 != -4096 || track.z0 != 4095 || track.isd0 != 255)
      failures++;
    if (seed_word('{empty: 1, mass_bin: 63, eta: -1, phi: 7}) != 32'h83FF_FC07)
      failures++;
    return failures;
  endfunction

endpackage
