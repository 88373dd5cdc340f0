// Concarneau-SCD reference model

package scd_model;

  localparam int CHANNELS = 16;
  localparam int OFFSETS = 27;
  localparam int WEIGHT_BEATS = 432;
  localparam int BANKS = 4;
  localparam int SLOTS = 128;
  localparam int TABLE_PARENTS = 256;
  localparam int MAX_X = 2047;
  localparam int MAX_Y = 2047;
  localparam int MAX_Z = 127;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PAIR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_PAIR_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_BIAS = 12'h040;
  localparam logic [11:0] ADDR_SCALE = 12'h080;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_TILE = 2;
  localparam int PHASE_DRAIN = 3;

  typedef struct packed {
    logic [31:0] coord;
    logic [4:0] offset;
  } parent_t;

  typedef parent_t parent_list_t[$];

  // Pack coordinates
  function automatic logic [31:0] pack_coord(int x, int y, int z);
    logic [31:0] coord;
    coord[11:0] = x[11:0];
    coord[23:12] = y[11:0];
    coord[31:24] = z[7:0];
    return coord;
  endfunction

  function automatic int coord_x(logic [31:0] coord);
    return int'(coord[11:0]);
  endfunction

  function automatic int coord_y(logic [31:0] coord);
    return int'(coord[23:12]);
  endfunction

  function automatic int coord_z(logic [31:0] coord);
    return int'(coord[31:24]);
  endfunction

  function automatic logic [159:0] pack_voxel(logic [31:0] coord, logic [127:0] feature);
    return {feature, coord};
  endfunction

  // Parents on one axis
  // An even input gives one parent with k = 1. An odd input gives (v + 1) / 2 with k = 0
  // ahead of (v - 1) / 2 with k = 2, and a parent past the grid edge is dropped.
  function automatic int axis_parents(int v, int limit, output int parent [2], output int tap [2]);
    int count;
    count = 0;
    parent[0] = 0;
    parent[1] = 0;
    tap[0] = 0;
    tap[1] = 0;
    if (v % 2 == 0) begin
      parent[0] = v / 2;
      tap[0] = 1;
      count = 1;
    end else begin
      if ((v + 1) / 2 <= limit) begin
        parent[count] = (v + 1) / 2;
        tap[count] = 0;
        count++;
      end
      parent[count] = (v - 1) / 2;
      tap[count] = 2;
      count++;
    end
    return count;
  endfunction

  // Parents of a voxel in increasing offset
  function automatic parent_list_t voxel_parents(logic [31:0] coord);
    parent_list_t list;
    int px [2];
    int kx [2];
    int py [2];
    int ky [2];
    int pz [2];
    int kz [2];
    int nx;
    int ny;
    int nz;
    parent_t entry;
    nx = axis_parents(coord_x(coord), MAX_X, px, kx);
    ny = axis_parents(coord_y(coord), MAX_Y, py, ky);
    nz = axis_parents(coord_z(coord), MAX_Z, pz, kz);
    for (int c = 0; c < nz; c++) begin
      for (int b = 0; b < ny; b++) begin
        for (int a = 0; a < nx; a++) begin
          entry.coord = pack_coord(px[a], py[b], pz[c]);
          entry.offset = 5'(kx[a] + 3 * ky[b] + 9 * kz[c]);
          list.push_back(entry);
        end
      end
    end
    return list;
  endfunction

  // Hash masks from scripts/hash_masks.py
  localparam logic [287:0] HASH0_MASK = {
    32'h20000052,
    32'h4C001001,
    32'h61108010,
    32'h64002024,
    32'h020041C1,
    32'h20083008,
    32'h0000102B,
    32'h04228081,
    32'h12101104
  };
  localparam logic [287:0] HASH1_MASK = {
    32'h0400B022,
    32'h20047001,
    32'h03000132,
    32'h45010420,
    32'h09001604,
    32'h20480001,
    32'h60008510,
    32'h00007061,
    32'h41440140
  };

  // Hash functions
  function automatic logic [8:0] hash0(logic [31:0] key);
    logic [8:0] value;
    for (int i = 0; i < 9; i++) begin
      value[i] = ^(key & HASH0_MASK[32 * i +: 32]);
    end
    return value;
  endfunction

  function automatic logic [8:0] hash1(logic [31:0] key);
    logic [8:0] value;
    for (int i = 0; i < 9; i++) begin
      value[i] = ^(key & HASH1_MASK[32 * i +: 32]);
    end
    return value;
  endfunction

  function automatic int first_bank(logic [31:0] key);
    logic [8:0] f0;
    f0 = hash0(key);
    return int'(f0[1:0]);
  endfunction

  function automatic int first_slot(logic [31:0] key);
    logic [8:0] f0;
    f0 = hash0(key);
    return int'(f0[8:2]);
  endfunction

  function automatic int second_bank(logic [31:0] key);
    logic [8:0] f0;
    logic [8:0] f1;
    logic [1:0] step;
    f0 = hash0(key);
    f1 = hash1(key);
    step = (f1[1:0] == 2'b00) ? 2'b01 : f1[1:0];
    return int'(2'(f0[1:0] ^ step));
  endfunction

  function automatic int second_slot(logic [31:0] key);
    logic [8:0] f1;
    f1 = hash1(key);
    return int'(f1[8:2]);
  endfunction

  // Hash table with two candidate banks and linear probing
  class hash_table;
    logic [31:0] key [BANKS][SLOTS];
    int index [BANKS][SLOTS];
    bit valid [BANKS][SLOTS];
    int used [BANKS];
    int parents;

    // Outcome of the latest lookup
    bit hit;
    bit overflow;
    int probes;
    int bank;
    int slot;

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++) begin
        used[b] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          valid[b][s] = 0;
          key[b][s] = '0;
          index[b][s] = 0;
        end
      end
      parents = 0;
      hit = 0;
      overflow = 0;
      probes = 0;
      bank = 0;
      slot = 0;
    endfunction

    // Return the parent's index, or -1 when a new parent finds the table full
    function int lookup(logic [31:0] parent);
      int banks [2];
      int starts [2];
      int run [2];
      int empty [2];
      int found_probe;
      int found_bank;
      int found_slot;
      int target;
      banks[0] = first_bank(parent);
      banks[1] = second_bank(parent);
      starts[0] = first_slot(parent);
      starts[1] = second_slot(parent);
      found_probe = 0;
      found_bank = 0;
      found_slot = 0;

      // Walk both runs
      for (int c = 0; c < 2; c++) begin
        run[c] = SLOTS;
        empty[c] = -1;
        for (int j = 0; j < SLOTS; j++) begin
          int s;
          s = (starts[c] + j) % SLOTS;
          if (!valid[banks[c]][s]) begin
            run[c] = j + 1;
            empty[c] = s;
            break;
          end
          if (key[banks[c]][s] == parent && (found_probe == 0 || j + 1 < found_probe)) begin
            found_probe = j + 1;
            found_bank = banks[c];
            found_slot = s;
          end
        end
      end

      // Return a hit
      overflow = 0;
      if (found_probe != 0) begin
        hit = 1;
        probes = found_probe;
        bank = found_bank;
        slot = found_slot;
        return index[found_bank][found_slot];
      end

      // Insert a miss into the candidate bank with the shorter run, or the emptier on a tie
      hit = 0;
      probes = (run[0] > run[1]) ? run[0] : run[1];
      if (parents == TABLE_PARENTS) begin
        overflow = 1;
        return -1;
      end
      if (run[0] != run[1]) begin
        target = (run[1] < run[0]) ? 1 : 0;
      end else begin
        target = (used[banks[1]] < used[banks[0]]) ? 1 : 0;
      end
      bank = banks[target];
      slot = empty[target];
      valid[bank][slot] = 1;
      key[bank][slot] = parent;
      index[bank][slot] = parents;
      used[bank]++;
      parents++;
      return parents - 1;
    endfunction
  endclass

  // Weight SRAM contents and the load checker
  class weight_memory;
    logic [127:0] beat [WEIGHT_BEATS];
    bit known [WEIGHT_BEATS];
    int count;
    bit open;
    bit error;

    function new();
      for (int n = 0; n < WEIGHT_BEATS; n++) begin
        beat[n] = '0;
        known[n] = 0;
      end
      count = 0;
      open = 0;
      error = 0;
    endfunction

    // Copy the contents, with no load in progress
    function void copy(weight_memory other);
      for (int n = 0; n < WEIGHT_BEATS; n++) begin
        beat[n] = other.beat[n];
        known[n] = other.known[n];
      end
      count = 0;
      open = 0;
      error = other.error;
    endfunction

    // Take one accepted beat
    function void accept(logic [127:0] data, bit last);
      if (count < WEIGHT_BEATS) begin
        beat[count] = data;
        known[count] = 1;
      end
      count++;
      open = 1;
      if (last) begin
        if (count != WEIGHT_BEATS) begin
          error = 1;
        end
        open = 0;
        count = 0;
      end
    endfunction

    // Cut an open load
    // Beats still in flight when the reset acts may or may not reach the SRAM, so every beat
    // counts as unknown until the next load.
    function void core_reset();
      if (open) begin
        error = 1;
        forget();
      end
      open = 0;
      count = 0;
    endfunction

    function void forget();
      for (int n = 0; n < WEIGHT_BEATS; n++) begin
        known[n] = 0;
      end
    endfunction

    function bit all_known();
      for (int n = 0; n < WEIGHT_BEATS; n++) begin
        if (!known[n]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function logic signed [7:0] weight(int offset, int channel, int lane);
      return beat[CHANNELS * offset + channel][8 * lane +: 8];
    endfunction
  endclass

  // Drain parameters as held in the registers
  class parameters;
    logic [31:0] bias [CHANNELS];
    logic [15:0] scale [CHANNELS];
    logic [5:0] shift;
    bit relu;

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        bias[c] = '0;
        scale[c] = 16'd1;
      end
      shift = '0;
      relu = 0;
    endfunction

    function void copy(parameters other);
      for (int c = 0; c < CHANNELS; c++) begin
        bias[c] = other.bias[c];
        scale[c] = other.scale[c];
      end
      shift = other.shift;
      relu = other.relu;
    endfunction

    // Tell the parameter registers apart, with address bits 1:0 ignored
    static function bit writable(logic [11:0] addr);
      addr[1:0] = 2'b00;
      return addr == ADDR_CONFIG || (addr >= ADDR_BIAS && addr < ADDR_SCALE + 12'h040);
    endfunction

    function logic [31:0] read(logic [11:0] addr);
      addr[1:0] = 2'b00;
      if (addr == ADDR_CONFIG) begin
        return {23'd0, relu, 2'd0, shift};
      end
      if (addr >= ADDR_BIAS && addr < ADDR_BIAS + 12'h040) begin
        return bias[4'((addr - ADDR_BIAS) >> 2)];
      end
      if (addr >= ADDR_SCALE && addr < ADDR_SCALE + 12'h040) begin
        return {16'd0, scale[4'((addr - ADDR_SCALE) >> 2)]};
      end
      return '0;
    endfunction

    // Merge a write under its byte strobes
    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] word;
      addr[1:0] = 2'b00;
      word = read(addr);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          word[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      if (addr == ADDR_CONFIG) begin
        shift = word[5:0];
        relu = word[8];
      end else if (addr >= ADDR_BIAS && addr < ADDR_BIAS + 12'h040) begin
        bias[4'((addr - ADDR_BIAS) >> 2)] = word;
      end else if (addr >= ADDR_SCALE && addr < ADDR_SCALE + 12'h040) begin
        scale[4'((addr - ADDR_SCALE) >> 2)] = word[15:0];
      end
    endfunction
  endclass

  // Drain arithmetic with coverage counters
  class drain_unit;
    int ties_positive;
    int ties_negative;
    int saturated_high;
    int saturated_low;
    int relu_clamped;
    int values;

    function new();
      ties_positive = 0;
      ties_negative = 0;
      saturated_high = 0;
      saturated_low = 0;
      relu_clamped = 0;
      values = 0;
    endfunction

    // Scale one channel back to INT8
    function logic signed [7:0] channel(logic signed [31:0] sum, logic signed [31:0] bias,
                                        logic [15:0] scale, logic [5:0] shift, bit relu);
      longint biased;
      longint product;
      longint unsigned magnitude;
      longint unsigned half;
      longint result;
      biased = longint'(sum) + longint'(bias);
      product = biased * longint'({48'd0, scale});
      result = product;
      if (shift != 0) begin
        magnitude = (product < 0) ? longint'(-product) : longint'(product);
        half = 64'd1 << (shift - 1);
        if ((magnitude & ((half << 1) - 1)) == half) begin
          if (product < 0) begin
            ties_negative++;
          end else begin
            ties_positive++;
          end
        end
        magnitude = (magnitude + half) >> shift;
        result = (product < 0) ? -longint'(magnitude) : longint'(magnitude);
      end
      values++;
      if (relu && result < 0) begin
        relu_clamped++;
        result = 0;
      end
      if (result > 127) begin
        saturated_high++;
        return 8'sd127;
      end
      if (result < -128) begin
        saturated_low++;
        return -8'sd128;
      end
      return 8'(result);
    endfunction

    // Build the feature beat of one row
    function logic [135:0] row(int index, logic [31:0] sums [CHANNELS], parameters setting);
      logic [135:0] beat;
      beat[7:0] = 8'(index);
      for (int c = 0; c < CHANNELS; c++) begin
        beat[8 + 8 * c +: 8] = channel(sums[c], setting.bias[c], setting.scale[c],
                                       setting.shift, setting.relu);
      end
      return beat;
    endfunction
  endclass

  // One tile from voxels to rows
  class tile_model;
    hash_table parent_table;
    logic [39:0] coords [$];
    logic [31:0] sums [TABLE_PARENTS][CHANNELS];
    int pairs;
    int voxels;
    bit overflow;

    // Lookup coverage
    int hits;
    int misses;
    int first_probe_hits;
    int first_probe_misses;
    int longest_probe;
    int total_probes;
    int same_parent_runs;
    int previous_index;

    function new();
      parent_table = new();
      pairs = 0;
      voxels = 0;
      overflow = 0;
      hits = 0;
      misses = 0;
      first_probe_hits = 0;
      first_probe_misses = 0;
      longest_probe = 0;
      total_probes = 0;
      same_parent_runs = 0;
      previous_index = -1;
    endfunction

    // Add one voxel's pairs
    // Nothing is issued after an overflow, because the unit holds the voxel until a core reset.
    function void add_voxel(logic [159:0] voxel, weight_memory weights);
      parent_list_t list;
      if (overflow) begin
        return;
      end
      voxels++;
      list = voxel_parents(voxel[31:0]);
      foreach (list[n]) begin
        int index;
        index = parent_table.lookup(list[n].coord);
        if (parent_table.overflow) begin
          overflow = 1;
          return;
        end
        total_probes += parent_table.probes;
        if (parent_table.probes > longest_probe) begin
          longest_probe = parent_table.probes;
        end
        if (parent_table.hit) begin
          hits++;
          if (parent_table.probes == 1) begin
            first_probe_hits++;
          end
        end else begin
          misses++;
          if (parent_table.probes == 1) begin
            first_probe_misses++;
          end
          coords.push_back({8'(index), list[n].coord});
          for (int c = 0; c < CHANNELS; c++) begin
            sums[index][c] = '0;
          end
        end
        if (index == previous_index) begin
          same_parent_runs++;
        end
        previous_index = index;
        accumulate(index, int'(list[n].offset), voxel[159:32], weights);
        pairs++;
      end
    endfunction

    // Add one pair in INT32 two's complement
    function void accumulate(int index, int offset, logic [127:0] feature, weight_memory weights);
      for (int c = 0; c < CHANNELS; c++) begin
        logic signed [31:0] dot;
        dot = '0;
        for (int lane = 0; lane < CHANNELS; lane++) begin
          logic signed [7:0] value;
          value = feature[8 * lane +: 8];
          dot += int'(value) * int'(weights.weight(offset, c, lane));
        end
        sums[index][c] += dot;
      end
    endfunction

    function int rows();
      return parent_table.parents;
    endfunction

    function logic [135:0] row(int index, parameters setting, drain_unit drain);
      return drain.row(index, sums[index], setting);
    endfunction
  endclass

endpackage
