// Dipper-SIEL stimulus

package dipper_stim_pkg;

  import dipper_pkg::*;
  import dipper_model_pkg::*;

  // xorshift64* generator, so that every simulator draws the same sequence
  class dipper_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed * 64'h9E37_79B9_7F4A_7C15) ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      longint unsigned mixed;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      mixed = state * 64'h2545_F491_4F6C_DD1D;
      return mixed[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % int'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // one record of whole beats
  class dipper_record;
    byte samples [$];
    int beats;

    function logic [BEAT_BITS-1:0] beat(int index);
      logic [BEAT_BITS-1:0] data;
      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        data[SAMPLE_BITS*i +: SAMPLE_BITS] = samples[BEAT_SAMPLES*index + i];
      end
      return data;
    endfunction
  endclass

  // A crossing's position is in 1/64 sample. A rising crossing at k < position/64 <= k + 1
  // puts sample k below the level and sample k + 1 at or above it.
  class dipper_crossing;
    int position;
    int amplitude;
  endclass

  // smooth step from -1024 to 1024 over four samples, x in 1/64 sample
  function automatic int step_shape(int x);
    longint u;
    longint smooth;
    if (x <= -128) begin
      return -1024;
    end
    if (x >= 128) begin
      return 1024;
    end
    u = x + 128;
    smooth = u * u * (768 - 2 * u);
    return int'((2048 * smooth) >>> 24) - 1024;
  endfunction

  function automatic int magnitude_at(int distance, int amplitude);
    int shape;
    shape = step_shape(distance);
    if (shape < 0) begin
      shape = -shape;
    end
    return (amplitude * shape + 512) / 1024;
  endfunction

  function automatic byte clip_sample(int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return -8'sd128;
    end
    return byte'(value);
  endfunction

  // record with the given crossings of level V, alternating from the first one's direction
  function automatic dipper_record make_record(int beats, int level, bit first_rising,
                                               dipper_crossing crossings [$], int plateau,
                                               int noise, dipper_random rng);
    dipper_record record = new();
    int samples;
    int next_index;
    int magnitude;
    int distance;
    int value;
    bit high;

    samples = beats * BEAT_SAMPLES;
    record.beats = beats;
    next_index = 0;
    for (int j = 0; j < samples; j++) begin
      // find the crossings on either side
      while (next_index < crossings.size() && crossings[next_index].position <= 64 * j) begin
        next_index++;
      end
      high = ((next_index % 2) == 1) ? first_rising : !first_rising;
      magnitude = plateau;
      if (next_index > 0) begin
        distance = 64 * j - crossings[next_index-1].position;
        value = magnitude_at(distance, crossings[next_index-1].amplitude);
        magnitude = (value < magnitude) ? value : magnitude;
      end
      if (next_index < crossings.size()) begin
        distance = 64 * j - crossings[next_index].position;
        value = magnitude_at(distance, crossings[next_index].amplitude);
        magnitude = (value < magnitude) ? value : magnitude;
      end

      // add noise well away from the level
      if (noise > 0 && magnitude > 4 * noise) begin
        magnitude += rng.range(-noise, noise);
      end
      if (high) begin
        record.samples.push_back(clip_sample(level + magnitude));
      end else begin
        record.samples.push_back(clip_sample(level - ((magnitude < 1) ? 1 : magnitude)));
      end
    end
    return record;
  endfunction

  function automatic dipper_crossing crossing_at(int position, int amplitude);
    dipper_crossing crossing = new();
    crossing.position = position;
    crossing.amplitude = amplitude;
    return crossing;
  endfunction

  // random crossings with a given least spacing in samples
  function automatic dipper_record random_record(int beats, int level, int spacing,
                                                 dipper_random rng);
    dipper_crossing crossings [$];
    int position;
    int amplitude;
    bit first_rising;
    int plateau;
    int noise;
    position = 64 * rng.range(0, spacing);
    position += rng.range(1, 64);
    while (position <= 64 * (beats * BEAT_SAMPLES - 1)) begin
      amplitude = rng.range(12, 60);
      crossings.push_back(crossing_at(position, amplitude));
      position += 64 * rng.range(spacing, 3 * spacing);
      position += rng.range(0, 63);
    end
    first_rising = rng.chance(50);
    plateau = rng.range(20, 70);
    noise = rng.range(0, 3);
    return make_record(beats, level, first_rising, crossings, plateau, noise, rng);
  endfunction

  // random walk around the level, for hysteresis
  function automatic dipper_record walk_record(int beats, int level, int step,
                                               dipper_random rng);
    dipper_record record = new();
    int value;
    record.beats = beats;
    value = level + rng.range(-40, 40);
    for (int j = 0; j < beats * BEAT_SAMPLES; j++) begin
      value += rng.range(-step, step);
      value += (level - value) / 8;
      record.samples.push_back(clip_sample(value));
    end
    return record;
  endfunction

  // flat record with no crossing
  function automatic dipper_record flat_record(int beats, int value) ;
    dipper_record record = new();
    record.beats = beats;
    for (int j = 0; j < beats * BEAT_SAMPLES; j++) begin
      record.samples.push_back(clip_sample(value));
    end
    return record;
  endfunction

  // alternate samples, a crossing in every pair and eight a beat
  function automatic dipper_record burst_record(int beats, int level, int burst_start,
                                                int burst_beats, dipper_random rng);
    dipper_crossing crossings [$];
    int first;
    int last;
    int position;
    int amplitude;
    first = burst_start * BEAT_SAMPLES;
    last = (burst_start + burst_beats) * BEAT_SAMPLES;
    if (last > beats * BEAT_SAMPLES - 1) begin
      last = beats * BEAT_SAMPLES - 1;
    end
    for (int j = first; j < last; j++) begin
      position = 64 * j + rng.range(16, 48);
      amplitude = rng.range(20, 90);
      crossings.push_back(crossing_at(position, amplitude));
    end
    return make_record(beats, level, 1, crossings, 50, 0, rng);
  endfunction

  // A burst of eight crossings keeps the banks of its beat busy while the write stream comes
  // round to them again, so that the word eight beats on waits in the write buffer until the
  // crossing that follows reads it there. A period of 25 beats moves the burst through every bank.
  function automatic dipper_record revisit_record(int beats, int level, dipper_random rng);
    dipper_crossing crossings [$];
    for (int beat = 1; beat + 11 < beats; beat += 25) begin
      for (int j = 8 * beat; j < 8 * (beat + 1); j++) begin
        crossings.push_back(crossing_at(64 * j + rng.range(16, 48), rng.range(20, 90)));
      end
      crossings.push_back(crossing_at(64 * (8 * (beat + 8) + rng.range(0, 7)) + rng.range(1, 63),
                                      rng.range(20, 90)));
      crossings.push_back(crossing_at(64 * (8 * (beat + 9) + rng.range(0, 3)) + rng.range(1, 63),
                                      rng.range(20, 90)));
    end
    return make_record(beats, level, 1, crossings, 60, 3, rng);
  endfunction

  // single crossings every one to three beats and short bursts, so that the lanes fall behind
  // and catch up again while the write stream runs on
  function automatic dipper_record backlog_record(int beats, int level, dipper_random rng);
    dipper_crossing crossings [$];
    int every;
    int burst_pct;
    int burst_beats;
    int beat;
    every = rng.range(1, 3);
    burst_pct = 10 * rng.range(1, 3);
    burst_beats = rng.range(1, 2);
    beat = 1;
    while (beat < beats - 10) begin
      if (rng.chance(burst_pct)) begin
        for (int j = 8 * beat; j < 8 * (beat + burst_beats); j++) begin
          crossings.push_back(crossing_at(64 * j + rng.range(16, 48), rng.range(20, 90)));
        end
        beat += burst_beats;
      end else begin
        crossings.push_back(crossing_at(64 * (8 * beat + rng.range(0, 7)) + rng.range(1, 63),
                                        rng.range(20, 90)));
        beat += every;
      end
    end
    return make_record(beats, level, 1, crossings, 60, 3, rng);
  endfunction

  // crossings at fixed offsets of every period, for the sustained workloads
  function automatic dipper_record periodic_record(int beats, int level, int period,
                                                   int offsets [$], int fractions [$],
                                                   dipper_random rng);
    dipper_crossing crossings [$];
    int base;
    int position;
    int amplitude;
    base = 0;
    while (base < beats * BEAT_SAMPLES) begin
      foreach (offsets[i]) begin
        if (base + offsets[i] < beats * BEAT_SAMPLES - 1) begin
          position = 64 * (base + offsets[i]) + fractions[rng.range(0, fractions.size() - 1)];
          amplitude = rng.range(24, 60);
          crossings.push_back(crossing_at(position, amplitude));
        end
      end
      base += period;
    end
    return make_record(beats, level, 1, crossings, 60, 0, rng);
  endfunction

  // level register value
  function automatic level_t make_level(int level, int hysteresis, bit enable);
    level_t setting;
    setting.level = level[7:0];
    setting.hysteresis = hysteresis[7:0];
    setting.enable = enable;
    return setting;
  endfunction

  // candidates that the detector finds in a record
  function automatic int count_candidates(dipper_record record, level_t setting);
    dipper_candidate found [$];
    detect(record.samples, setting, found);
    return found.size();
  endfunction

endpackage
