// Concarneau-SCD top-level testbench

module scd_tb;
  import scd_model::*;

  localparam int SYNC_STAGES = 2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 128;
  localparam int FIRST_OFFER_CYCLES = 136;
  localparam int RESPONSE_EDGES = 2;
  localparam int MAX_ERRORS = 5;
  localparam int SURFACE_TILES = 10;
  localparam int SURFACE_PARENTS = 230;
  localparam int COLLIDING_PARENTS = 20;
  localparam int LONG_RUN_PARENTS = 96;
  localparam int ROUTED_PARENTS = 8;
  localparam int ROUTED_ROUNDS = 3;
  localparam int QUEUE_PAIRS = 6;
  localparam int FULL_PARENTS = 248;

  // Lidar-like scenes for full tiles
  localparam int SCENE_GROUND = 0;
  localparam int SCENE_SLOPE = 1;
  localparam int SCENE_WALL = 2;
  localparam int SCENE_BOX = 3;
  localparam int SCENE_RINGS = 4;
  localparam int SCENE_SPARSE = 5;
  localparam int SCENE_POLES = 6;
  localparam int SCENE_CUBE = 7;
  localparam int SCENE_STREET = 8;
  localparam int SCENE_KINDS = 9;

  // Eight poles two voxels wide, 248 parents and 281 pairs, in stream order
  // On the RTL before shorter-run insertion this tile took 2,405 cycles for 281 pairs.
  localparam int POLE_VOXELS = 90;
  localparam int POLE_TILE [3 * POLE_VOXELS] = '{
    2546, 3350, 209, 2494, 3262, 243, 2478, 3234, 227, 2444, 3176, 215, 2512, 3292, 209,
    2426, 3147, 246, 2528, 3321, 173, 2444, 3175, 201, 2443, 3175, 180, 2545, 3350, 229,
    2512, 3291, 234, 2545, 3350, 239, 2427, 3147, 212, 2461, 3205, 220, 2528, 3320, 247,
    2426, 3146, 218, 2512, 3291, 185, 2477, 3233, 245, 2477, 3234, 180, 2529, 3321, 253,
    2495, 3262, 209, 2461, 3205, 253, 2545, 3350, 238, 2494, 3262, 211, 2528, 3320, 188,
    2495, 3263, 255, 2444, 3176, 247, 2512, 3292, 201, 2528, 3321, 178, 2427, 3146, 183,
    2427, 3147, 242, 2528, 3321, 230, 2426, 3147, 209, 2443, 3175, 236, 2495, 3262, 207,
    2477, 3233, 182, 2460, 3205, 253, 2512, 3291, 244, 2443, 3175, 179, 2545, 3350, 193,
    2529, 3321, 246, 2461, 3205, 229, 2546, 3349, 239, 2529, 3321, 219, 2545, 3350, 225,
    2545, 3350, 215, 2427, 3146, 180, 2494, 3263, 204, 2511, 3292, 199, 2495, 3263, 208,
    2460, 3204, 232, 2478, 3233, 201, 2545, 3350, 223, 2444, 3175, 208, 2494, 3262, 200,
    2426, 3146, 231, 2546, 3349, 197, 2460, 3204, 252, 2477, 3234, 209, 2528, 3320, 203,
    2528, 3321, 175, 2546, 3349, 232, 2494, 3263, 231, 2426, 3147, 191, 2512, 3292, 217,
    2495, 3262, 182, 2494, 3262, 214, 2427, 3147, 247, 2427, 3146, 252, 2494, 3263, 243,
    2546, 3350, 255, 2494, 3262, 176, 2444, 3176, 211, 2477, 3233, 223, 2444, 3176, 186,
    2495, 3262, 176, 2512, 3292, 224, 2546, 3350, 184, 2529, 3320, 251, 2494, 3263, 217,
    2443, 3176, 174, 2512, 3292, 210, 2460, 3204, 250, 2512, 3292, 233, 2461, 3204, 236,
    2444, 3176, 218, 2460, 3204, 176, 2460, 3204, 183, 2478, 3233, 242, 2444, 3176, 193
  };

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic vox_valid = 1'b0;
  logic vox_last = 1'b0;
  logic [159:0] vox_data = '0;
  wire vox_ready;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  logic [127:0] wgt_tdata = '0;
  wire wgt_tready;
  wire feat_valid;
  wire feat_last;
  logic feat_ready = 1'b0;
  wire [135:0] feat_data;
  wire coord_valid;
  logic coord_ready = 1'b0;
  wire [39:0] coord_data;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [1:0] axil_rresp;
  wire [31:0] axil_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  scd dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data),
    .vox_last(vox_last),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tready(wgt_tready),
    .wgt_tdata(wgt_tdata),
    .wgt_tlast(wgt_tlast),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .coord_valid(coord_valid),
    .coord_ready(coord_ready),
    .coord_data(coord_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rresp(axil_rresp),
    .axil_rdata(axil_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "basic";
  int seed = 1;
  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;
  longint watchdog_cycles = 400000;

  // Clocks
  // reg_clk toggles on every rising core_clk edge, so it rises with every second one.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // Result reporting
  int errors = 0;
  string first_error = "";

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("[%0d] %s: all checks passed", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    $display("[%0d] %s: ERROR %s", cycle, test_name, text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Reference state
  weight_memory weights = new();
  parameters registers = new();
  drain_unit drain = new();
  int lanes = 32;
  int pair_slots = 8;
  bit overflow_expected = 0;
  bit overflow_known = 1;
  bit weight_error_expected = 0;
  bit weight_error_known = 1;
  bit core_overflow_level = 0;

  // Stream queues
  typedef struct {
    logic [159:0] data;
    bit last;
    int gap;
  } voxel_item_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    int gap;
  } weight_item_t;

  typedef logic [159:0] voxel_list_t [$];
  typedef logic [127:0] beat_list_t [$];
  typedef logic [31:0] key_list_t [$];

  // Stimulus styles
  localparam int FEATURE_RELU = 0;
  localparam int FEATURE_FULL = 1;
  localparam int FEATURE_EXTREME = 2;
  localparam int FEATURE_SMALL = 3;

  localparam int WEIGHT_NORMAL = 0;
  localparam int WEIGHT_FULL = 1;
  localparam int WEIGHT_EXTREME = 2;
  localparam int WEIGHT_SMALL = 3;

  // Pick a parameter set
  localparam int SETTING_PLAIN = 0;
  localparam int SETTING_ROUNDING = 1;
  localparam int SETTING_LARGE_SHIFT = 2;
  localparam int SETTING_SATURATE = 3;
  localparam int SETTING_MIXED = 4;
  localparam int SETTING_TIES = 5;
  localparam int SETTING_REALISTIC = 6;

  // Stimulus generators
  // These are class methods so that the simulator builds each once rather than at every call.
  class stimulus;

    static function bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    static function int random_range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'($urandom % (high - low + 1));
    endfunction

    static function logic [127:0] make_feature(int style);
      logic [127:0] feature;
      for (int i = 0; i < CHANNELS; i++) begin
        case (style)
          FEATURE_RELU: feature[8 * i +: 8] = chance(35) ? 8'd0 : 8'(random_range(1, 100));
          FEATURE_EXTREME: feature[8 * i +: 8] = chance(50) ? 8'h80 : 8'h7F;
          FEATURE_SMALL: feature[8 * i +: 8] = 8'(random_range(-3, 3));
          default: feature[8 * i +: 8] = 8'($urandom);
        endcase
      end
      return feature;
    endfunction

    static function logic [127:0] make_beat(int style);
      logic [127:0] beat;
      for (int i = 0; i < CHANNELS; i++) begin
        case (style)
          WEIGHT_NORMAL: beat[8 * i +: 8] = 8'(random_range(-12, 12) + random_range(-12, 12)
                                              + random_range(-12, 12) + random_range(-12, 12));
          WEIGHT_EXTREME: beat[8 * i +: 8] = chance(50) ? 8'h80 : 8'h7F;
          WEIGHT_SMALL: beat[8 * i +: 8] = 8'(random_range(-3, 3));
          default: beat[8 * i +: 8] = 8'($urandom);
        endcase
      end
      return beat;
    endfunction

    static function beat_list_t make_layer(int style, int count);
      beat_list_t layer;
      for (int n = 0; n < count; n++) begin
        layer.push_back(make_beat(style));
      end
      return layer;
    endfunction

    static function logic [159:0] voxel_at(int x, int y, int z, int style);
      return pack_voxel(pack_coord(x, y, z), make_feature(style));
    endfunction

    // Random distinct voxels whose parents stay inside an 8 x 8 x 4 block
    static function voxel_list_t block_voxels(int count, int style, bit fill);
      voxel_list_t list;
      bit taken [logic [31:0]];
      bit parent_seen [logic [31:0]];
      int base_x;
      int base_y;
      int base_z;
      base_x = 2 * random_range(0, 2039);
      base_y = 2 * random_range(0, 2039);
      base_z = 2 * random_range(0, 123);
      while (list.size() < count) begin
        logic [31:0] coord;
        parent_list_t parents;
        coord = pack_coord(base_x + random_range(0, 14), base_y + random_range(0, 14),
                           base_z + random_range(0, 6));
        if (!taken.exists(coord)) begin
          taken[coord] = 1;
          list.push_back(pack_voxel(coord, make_feature(style)));
          parents = voxel_parents(coord);
          foreach (parents[n]) begin
            parent_seen[parents[n].coord] = 1;
          end
        end
      end

      // Cover every parent of the block with its centre voxel
      if (fill) begin
        for (int z = 0; z < 4; z++) begin
          for (int y = 0; y < 8; y++) begin
            for (int x = 0; x < 8; x++) begin
              logic [31:0] parent;
              parent = pack_coord(base_x / 2 + x, base_y / 2 + y, base_z / 2 + z);
              if (!parent_seen.exists(parent)) begin
                list.insert(random_range(0, list.size()),
                            voxel_at(base_x + 2 * x, base_y + 2 * y, base_z + 2 * z, style));
              end
            end
          end
        end
      end
      return list;
    endfunction

    // All 27 voxels that feed one parent, in random order
    static function voxel_list_t around_parent(int style);
      voxel_list_t list;
      int x;
      int y;
      int z;
      x = 2 * random_range(1, 2046);
      y = 2 * random_range(1, 2046);
      z = 2 * random_range(1, 126);
      for (int n = 0; n < OFFSETS; n++) begin
        list.insert(random_range(0, list.size()),
                    voxel_at(x + n % 3 - 1, y + (n / 3) % 3 - 1, z + n / 9 - 1, style));
      end
      return list;
    endfunction

    // Voxels on the edges of the input grid
    static function voxel_list_t edge_voxels(int count, int style);
      voxel_list_t list;
      int edges_xy [8] = '{0, 1, 2, 3, 4092, 4093, 4094, 4095};
      int edges_z [8] = '{0, 1, 2, 3, 252, 253, 254, 255};
      for (int n = 0; n < count; n++) begin
        list.push_back(voxel_at(edges_xy[random_range(0, 7)], edges_xy[random_range(0, 7)],
                                edges_z[random_range(0, 7)], style));
      end
      return list;
    endfunction

    // Voxels on a sloped surface patch, added while the tile has fewer than limit parents
    // A voxel brings at most eight new parents, so the tile ends below limit + 8.
    static function voxel_list_t surface_voxels(int limit, int style);
      voxel_list_t list;
      bit taken [logic [31:0]];
      bit parent_seen [logic [31:0]];
      int base_x;
      int base_y;
      int base_z;
      base_x = random_range(0, 3899);
      base_y = random_range(0, 3899);
      base_z = random_range(0, 199);
      while (parent_seen.size() < limit) begin
        logic [31:0] coord;
        parent_list_t parents;
        int a;
        int b;
        a = random_range(0, 59);
        b = random_range(0, 59);
        coord = pack_coord(base_x + a, base_y + b, base_z + a / 8 + random_range(0, 1));
        if (!taken.exists(coord)) begin
          taken[coord] = 1;
          list.push_back(pack_voxel(coord, make_feature(style)));
          parents = voxel_parents(coord);
          foreach (parents[n]) begin
            parent_seen[parents[n].coord] = 1;
          end
        end
      end
      return list;
    endfunction

    static function string scene_name(int kind);
      case (kind)
        SCENE_GROUND: return "ground";
        SCENE_SLOPE: return "slope";
        SCENE_WALL: return "wall";
        SCENE_BOX: return "box";
        SCENE_RINGS: return "rings";
        SCENE_SPARSE: return "sparse";
        SCENE_POLES: return "poles";
        SCENE_CUBE: return "cube";
        default: return "street";
      endcase
    endfunction

    // One random voxel of a scene whose corner is at (x, y, z)
    // Ground, wall and box of a street share one layout, and its poles stand along a kerb.
    static function logic [31:0] scene_voxel(int kind, int x, int y, int z);
      int a;
      int b;
      int c;
      int part;
      int face;
      int pole;
      int ring;
      real angle;
      a = random_range(0, 63);
      b = random_range(0, 63);
      c = random_range(0, 63);

      // Pick the street's part
      if (kind == SCENE_STREET) begin
        part = random_range(0, 99);
        if (part < 15) begin
          return pack_coord(x + 8 * random_range(0, 7) + random_range(0, 1),
                            y + 52 + random_range(0, 1), z + random_range(0, 47));
        end
        kind = (part < 55) ? SCENE_GROUND : (part < 80) ? SCENE_WALL : SCENE_BOX;
      end

      case (kind)
        SCENE_GROUND: return pack_coord(x + a, y + b, z + random_range(0, 1));
        SCENE_SLOPE: return pack_coord(x + a, y + b, z + (a + 2 * b) / 8 + random_range(0, 1));
        SCENE_WALL: return pack_coord(x + a, y + 62 + random_range(0, 1), z + c);
        SCENE_BOX: begin
          face = random_range(0, 32 * 24 + 32 * 20 + 24 * 20 - 1);
          if (face < 32 * 24) begin
            return pack_coord(x + 8 + random_range(0, 31), y + 8 + random_range(0, 23), z + 19);
          end
          if (face < 32 * 24 + 32 * 20) begin
            return pack_coord(x + 8 + random_range(0, 31), y + 8, z + random_range(0, 19));
          end
          return pack_coord(x + 8, y + 8 + random_range(0, 23), z + random_range(0, 19));
        end
        SCENE_RINGS: begin
          ring = random_range(0, 7);
          angle = 6.283185307 * real'(random_range(0, 3599)) / 3600.0;
          return pack_coord(x + 64 + $rtoi($floor((8.0 + 7.0 * ring) * $cos(angle) + 0.5)),
                            y + 64 + $rtoi($floor((8.0 + 7.0 * ring) * $sin(angle) + 0.5)),
                            z + ring / 3);
        end
        SCENE_SPARSE: return pack_coord(x + a, y + b, z + c);
        SCENE_POLES: begin
          pole = random_range(0, 7);
          return pack_coord(x + 17 * pole + random_range(0, 1), y + 29 * pole + random_range(0, 1),
                            z + random_range(0, 82));
        end
        default: return pack_coord(x + random_range(0, 15), y + random_range(0, 15),
                                   z + random_range(0, 15));
      endcase
    endfunction

    // Voxels of one scene, added until the tile has FULL_PARENTS to TABLE_PARENTS parents
    // A voxel that would take the tile past TABLE_PARENTS is skipped, and a repeated one too.
    static function voxel_list_t scene_voxels(int kind, int style);
      voxel_list_t list;
      bit taken [logic [31:0]];
      bit parent_seen [logic [31:0]];
      int base_x;
      int base_y;
      int base_z;
      base_x = random_range(0, 3800);
      base_y = random_range(0, 3800);
      base_z = random_range(0, 160);
      for (int tries = 0; parent_seen.size() < FULL_PARENTS && tries < 100_000; tries++) begin
        logic [31:0] coord;
        parent_list_t parents;
        int fresh;
        coord = scene_voxel(kind, base_x, base_y, base_z);
        if (taken.exists(coord)) begin
          continue;
        end
        parents = voxel_parents(coord);
        fresh = 0;
        foreach (parents[n]) begin
          fresh += parent_seen.exists(parents[n].coord) ? 0 : 1;
        end
        if (parent_seen.size() + fresh > TABLE_PARENTS) begin
          continue;
        end
        taken[coord] = 1;
        list.push_back(pack_voxel(coord, make_feature(style)));
        foreach (parents[n]) begin
          parent_seen[parents[n].coord] = 1;
        end
      end
      return list;
    endfunction

    static function voxel_list_t pole_voxels(int style);
      voxel_list_t list;
      for (int n = 0; n < POLE_VOXELS; n++) begin
        list.push_back(voxel_at(POLE_TILE[3 * n], POLE_TILE[3 * n + 1], POLE_TILE[3 * n + 2],
                                style));
      end
      return list;
    endfunction

    static function parameters make_setting(int style);
      parameters setting;
      setting = new();
      case (style)
        SETTING_PLAIN: begin
          setting.shift = 6'd0;
          setting.relu = 0;
        end
        SETTING_ROUNDING: begin
          setting.shift = 6'(random_range(1, 8));
          setting.relu = 1;
          for (int c = 0; c < CHANNELS; c++) begin
            setting.bias[c] = 32'(random_range(-100000, 100000));
            setting.scale[c] = 16'(random_range(0, 300));
          end
        end
        SETTING_LARGE_SHIFT: begin
          int shifts [5] = '{46, 47, 48, 49, 63};
          setting.shift = 6'(shifts[random_range(0, 4)]);
          setting.relu = chance(50);
          for (int c = 0; c < CHANNELS; c++) begin
            setting.bias[c] = chance(50) ? 32'h7FFF_FFFF : 32'h8000_0000;
            setting.scale[c] = 16'hFFFF;
          end
        end
        SETTING_SATURATE: begin
          setting.shift = 6'(random_range(14, 20));
          setting.relu = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            setting.bias[c] = chance(50) ? 32'h7FFF_FFFF : 32'h8000_0000;
            setting.scale[c] = 16'hFFFF;
          end
        end
        SETTING_MIXED: begin
          setting.shift = 6'(random_range(0, 63));
          setting.relu = chance(50);
          for (int c = 0; c < CHANNELS; c++) begin
            setting.bias[c] = $urandom;
            case (random_range(0, 3))
              0: setting.scale[c] = 16'd0;
              1: setting.scale[c] = 16'd1;
              2: setting.scale[c] = 16'hFFFF;
              default: setting.scale[c] = 16'($urandom);
            endcase
          end
        end
        SETTING_TIES: begin
          setting.shift = 6'd1;
          setting.relu = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            setting.bias[c] = 32'(random_range(-200, 200));
            setting.scale[c] = 16'd1;
          end
        end
        default: begin
          setting.shift = 6'd15;
          setting.relu = 1;
          for (int c = 0; c < CHANNELS; c++) begin
            setting.bias[c] = 32'(random_range(-3000, 3000));
            setting.scale[c] = 16'(random_range(600, 1400));
          end
        end
      endcase
      return setting;
    endfunction

    static function logic [31:0] random_parent();
      logic [31:0] key;
      key = $urandom;
      key[11] = 1'b0;
      key[23] = 1'b0;
      key[31] = 1'b0;
      return key;
    endfunction

    // Check that a parent's candidate banks are the two that another parent does not use
    static function bit other_banks(logic [31:0] key, logic [31:0] other);
      return first_bank(key) != first_bank(other) && first_bank(key) != second_bank(other)
             && second_bank(key) != first_bank(other) && second_bank(key) != second_bank(other);
    endfunction

    // Find key differences that change neither hash
    // Every hash bit is a parity of key bits, so a parent XOR such a difference keeps both
    // banks and both start slots. The hashes of each key bit are reduced against those of
    // the bits before it, and a bit whose hashes reduce to zero gives a difference.
    static function key_list_t hash_kernel();
      logic [17:0] image [18];
      logic [31:0] source [18];
      bit have [18];
      key_list_t kernel;
      for (int i = 0; i < 18; i++) begin
        image[i] = '0;
        source[i] = '0;
        have[i] = 0;
      end
      for (int b = 0; b < 31; b++) begin
        logic [31:0] difference;
        logic [17:0] value;
        bit placed;
        if (b == 11 || b == 23) begin
          continue;
        end
        difference = 32'd1 << b;
        value = {hash1(difference), hash0(difference)};
        placed = 0;
        for (int i = 17; i >= 0 && !placed; i--) begin
          if (value[i] && have[i]) begin
            value ^= image[i];
            difference ^= source[i];
          end else if (value[i]) begin
            image[i] = value;
            source[i] = difference;
            have[i] = 1;
            placed = 1;
          end
        end
        if (!placed) begin
          kernel.push_back(difference);
        end
      end
      return kernel;
    endfunction

    // Find distinct parents with both hashes of the first, which leads the list
    static function key_list_t colliding_parents(int count, logic [31:0] first);
      key_list_t kernel;
      key_list_t keys;
      bit used [logic [31:0]];
      kernel = hash_kernel();
      keys.push_back(first);
      used[first] = 1;
      for (int tries = 0; keys.size() < count && tries < 100_000; tries++) begin
        logic [31:0] key;
        logic [31:0] pick;
        key = first;
        pick = $urandom;
        foreach (kernel[j]) begin
          if (pick[j]) begin
            key ^= kernel[j];
          end
        end
        if (!used.exists(key)) begin
          used[key] = 1;
          keys.push_back(key);
        end
      end
      return keys;
    endfunction

    static function logic [159:0] voxel_of_parent(logic [31:0] parent, int style);
      return voxel_at(2 * coord_x(parent), 2 * coord_y(parent), 2 * coord_z(parent), style);
    endfunction
  endclass

  voxel_item_t voxel_queue [$];
  weight_item_t weight_queue [$];
  logic [136:0] row_queue [$];
  logic [39:0] coord_queue [$];

  // Reset history, sampled at each rising edge of the own clock
  logic [3:0] core_pin_history = 4'b1111;
  logic [3:0] reg_pin_history = 4'b1111;

  always @(posedge core_clk) begin
    core_pin_history = {core_pin_history[2:0], core_rst_n};
  end

  always @(posedge reg_clk) begin
    reg_pin_history = {reg_pin_history[2:0], reg_rst_n};
  end

  // Engine state
  bit core_checks = 0;
  bit reg_checks = 0;
  bit core_rst_now = 0;
  bit core_rst_before = 0;
  bit reg_rst_now = 0;
  bit reg_rst_before = 0;
  int clear_guard = 0;
  int core_resets = 0;
  int reg_resets = 0;
  int feat_ready_percent = 100;
  int coord_ready_percent = 100;
  int response_ready_percent = 100;

  bit voxel_armed = 0;
  int voxel_wait = 0;
  bit voxel_fire = 0;
  int voxel_transfers = 0;
  longint voxel_first_cycle = -1;
  longint voxel_last_flag_cycle = -1;
  int voxel_stall_run = 0;
  int voxel_stall_longest = 0;

  bit weight_armed = 0;
  int weight_wait = 0;
  bit weight_fire = 0;
  longint weight_first_cycle = -1;
  longint weight_last_flag_cycle = -1;

  bit feat_stalled = 0;
  logic [136:0] feat_held = '0;
  int feat_stalls = 0;
  longint feat_first_valid_cycle = -1;
  longint feat_last_cycle = -1;

  bit coord_stalled = 0;
  logic [39:0] coord_held = '0;
  int coord_transfers = 0;
  int coord_stalls = 0;

  bit both_ready_seen = 0;
  bit voxels_open = 0;
  longint vox_ready_cycle = -1;
  bit voxels_open_before = 0;
  bit vox_ready_before = 0;
  bit wgt_ready_before = 0;
  int release_count = 0;
  bit release_vox_offered = 0;
  bit release_wgt_offered = 0;
  bit release_transfer = 0;
  int reg_release_count = 0;
  bit [2:0] reg_release_offered = '0;
  bit [2:0] axil_ready_before = '0;
  bit core_reset_marked = 0;
  bit reg_reset_marked = 0;

  // Pin requests from the test sequences
  // Class tasks never write a DUT input themselves, because the simulator does not evaluate
  // again the logic behind a pin that a class method writes. Module processes apply these
  // requests at fixed points after the clock edges instead.
  logic core_rst_drive = 1'b1;
  logic reg_rst_drive = 1'b1;
  logic master_awvalid = 1'b0;
  logic [11:0] master_awaddr = '0;
  logic master_wvalid = 1'b0;
  logic [31:0] master_wdata = '0;
  logic [3:0] master_wstrb = '0;
  logic master_bready = 1'b0;
  logic master_arvalid = 1'b0;
  logic [11:0] master_araddr = '0;
  logic master_rready = 1'b0;
  int random_traffic = 0;

  // Apply reset requests just after each rising edge
  always @(posedge core_clk) begin
    #0.1;
    core_rst_n = core_rst_drive;
    reg_rst_n = reg_rst_drive;
  end

  // Apply register requests just after each falling edge, or random values before a reset
  always @(negedge core_clk) begin
    #0.05;
    if (random_traffic != 0) begin
      axil_awvalid = 1'($urandom);
      axil_awaddr = 12'($urandom);
      axil_wvalid = 1'($urandom);
      axil_wdata = $urandom;
      axil_wstrb = 4'($urandom);
      axil_bready = 1'($urandom);
      axil_arvalid = 1'($urandom);
      axil_araddr = 12'($urandom);
      axil_rready = 1'($urandom);
    end else begin
      axil_awvalid = master_awvalid;
      axil_awaddr = master_awaddr;
      axil_wvalid = master_wvalid;
      axil_wdata = master_wdata;
      axil_wstrb = master_wstrb;
      axil_bready = master_bready;
      axil_arvalid = master_arvalid;
      axil_araddr = master_araddr;
      axil_rready = master_rready;
    end
  end

  // Core-domain stream engine
  // Inputs change at the falling edge, and a transfer is decided there from the values that
  // the next rising edge samples, because every ready and valid output comes from a flop.
  always @(negedge core_clk) begin
    core_rst_before = core_rst_now;
    core_rst_now = !core_pin_history[SYNC_STAGES - 1];

    // Track resets
    if (core_rst_before) begin
      core_checks = 1;
      if (!core_reset_marked) begin
        core_reset_marked = 1;
        core_reset_acted();
      end
    end else begin
      core_reset_marked = 0;
    end
    if (core_rst_now) begin
      clear_guard = CLEAR_CYCLES + 1;
    end else if (clear_guard > 0) begin
      clear_guard--;
    end
    if (core_rst_before && !core_rst_now) begin
      release_count = 1;
      release_vox_offered = 0;
      release_wgt_offered = 0;
      release_transfer = 0;
    end else if (release_count > 0) begin
      release_count++;
    end

    if (random_traffic == 0) begin
      voxels_open_before = voxels_open;
      drive_voxels();
      drive_weights();
      monitor_features();
      monitor_coords();
      scan_en = 1'b0;
      scan_in = '0;
    end else begin
      drive_random();
    end

    // Check reset and idle rules
    if (release_count > 0) begin
      release_vox_offered |= vox_ready;
      release_wgt_offered |= wgt_tready;
      release_transfer |= voxel_fire || weight_fire;
      if (release_count == FIRST_OFFER_CYCLES + 1) begin
        if (core_checks && !release_transfer && !(release_vox_offered && release_wgt_offered)) begin
          fail($sformatf("idle readies not both offered within %0d cycles of the core reset",
                         FIRST_OFFER_CYCLES));
        end
        release_count = 0;
      end
    end
    if (core_checks) begin
      if ((core_rst_now || clear_guard > 0) && vox_ready) begin
        fail("vox_ready high during core reset or table clear");
      end
      if ((core_rst_now || clear_guard > 0) && wgt_tready) begin
        fail("wgt_tready high during core reset or table clear");
      end
      if (core_rst_before && feat_valid) begin
        fail("feat_valid high after core reset");
      end
      if (core_rst_before && coord_valid) begin
        fail("coord_valid high after core reset");
      end
      if ((vox_ready && (wgt_tready || wgt_ready_before)) || (wgt_tready && vox_ready_before)) begin
        if (!both_ready_seen) begin
          fail($sformatf("vox_ready and wgt_tready high %s (%0d cycles after wgt_tlast, %0d %s",
                         (vox_ready && wgt_tready) ? "in one cycle"
                         : vox_ready ? "in adjacent cycles, wgt_tready first"
                                     : "in adjacent cycles, vox_ready first",
                         cycle - weight_last_flag_cycle, cycle - feat_last_cycle,
                         "after feat_last)"));
        end
        both_ready_seen = 1;
      end
    end
    if (vox_ready && vox_ready_cycle < 0) begin
      vox_ready_cycle = cycle;
    end
    vox_ready_before = vox_ready;
    wgt_ready_before = wgt_tready;
  end

  // Drive random values on every core-domain input, scan_en only in the first mode
  function automatic void drive_random();
    vox_valid = 1'($urandom);
    vox_last = 1'($urandom);
    vox_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    wgt_tvalid = 1'($urandom);
    wgt_tlast = 1'($urandom);
    wgt_tdata = {$urandom, $urandom, $urandom, $urandom};
    feat_ready = 1'($urandom);
    coord_ready = 1'($urandom);
    scan_en = (random_traffic == 1) ? 1'($urandom) : 1'b0;
    scan_in = 8'($urandom);
    voxel_fire = 0;
    weight_fire = 0;
  endfunction

  // Drop model state when the core reset acts
  function automatic void core_reset_acted();
    core_resets++;
    voxels_open = 0;
    row_queue.delete();
    coord_queue.delete();
    feat_stalled = 0;
    coord_stalled = 0;
    core_overflow_level = 0;
    if (weights.open && weight_error_known) begin
      weight_error_expected = 1;
    end
    weights.core_reset();
  endfunction

  // Voxel driver
  function automatic void drive_voxels();
    if (voxel_fire && voxel_queue.size() > 0) begin
      voxel_transfers++;
      if (voxel_first_cycle < 0) begin
        voxel_first_cycle = cycle;
      end
      if (voxel_queue[0].last) begin
        voxel_last_flag_cycle = cycle;
      end
      if (core_rst_n && core_checks && weights.open) begin
        fail("voxel accepted while a weight load is open");
      end
      voxels_open = !voxel_queue[0].last;
      void'(voxel_queue.pop_front());
      voxel_armed = 0;
    end
    if (!voxel_armed && voxel_queue.size() > 0) begin
      voxel_wait = voxel_queue[0].gap;
      voxel_armed = 1;
    end
    if (voxel_armed && voxel_wait > 0) begin
      voxel_wait--;
      vox_valid = 1'b0;
    end else if (voxel_armed) begin
      vox_valid = 1'b1;
      vox_data = voxel_queue[0].data;
      vox_last = voxel_queue[0].last;
    end else begin
      vox_valid = 1'b0;
      vox_last = 1'b0;
    end
    voxel_fire = vox_valid && vox_ready;
    if (vox_valid && !vox_ready) begin
      voxel_stall_run++;
      if (voxel_stall_run > voxel_stall_longest) begin
        voxel_stall_longest = voxel_stall_run;
      end
    end else begin
      voxel_stall_run = 0;
    end
  endfunction

  // Weight driver
  function automatic void drive_weights();
    if (weight_fire && weight_queue.size() > 0) begin
      if (weight_first_cycle < 0) begin
        weight_first_cycle = cycle;
      end
      if (weight_queue[0].last) begin
        weight_last_flag_cycle = cycle;
      end
      if (core_rst_n && core_checks && voxels_open_before) begin
        fail("weight beat accepted while a tile takes voxels");
      end

      // A beat taken while the reset pin is low is lost with the core state
      if (!core_rst_n) begin
        if (weight_queue[0].last || weights.count == 0) begin
          weight_error_known = 0;
        end
        weights.forget();
      end
      if (weight_queue[0].last && weights.count + 1 != WEIGHT_BEATS && weight_error_known) begin
        weight_error_expected = 1;
      end
      weights.accept(weight_queue[0].data, weight_queue[0].last);
      void'(weight_queue.pop_front());
      weight_armed = 0;
    end
    if (!weight_armed && weight_queue.size() > 0) begin
      weight_wait = weight_queue[0].gap;
      weight_armed = 1;
    end
    if (weight_armed && weight_wait > 0) begin
      weight_wait--;
      wgt_tvalid = 1'b0;
    end else if (weight_armed) begin
      wgt_tvalid = 1'b1;
      wgt_tdata = weight_queue[0].data;
      wgt_tlast = weight_queue[0].last;
    end else begin
      wgt_tvalid = 1'b0;
      wgt_tlast = 1'b0;
    end
    weight_fire = wgt_tvalid && wgt_tready;
  endfunction

  // Feature monitor
  function automatic void monitor_features();
    logic [136:0] beat;
    logic [136:0] expected;
    beat = {feat_last, feat_data};
    if (core_checks && feat_stalled && !core_rst_before) begin
      if (!feat_valid) begin
        fail("feat_valid fell without a transfer");
      end else if (beat != feat_held) begin
        fail("feat_data or feat_last changed while stalled");
      end
    end
    feat_ready = (feat_ready_percent >= 100) ? 1'b1 : stimulus::chance(feat_ready_percent);
    feat_stalled = 0;
    if (!core_checks) begin
      return;
    end
    if (feat_valid && feat_first_valid_cycle < 0) begin
      feat_first_valid_cycle = cycle;
    end
    if (feat_valid && !feat_ready) begin
      feat_stalled = 1;
      feat_held = beat;
      feat_stalls++;
    end
    if (feat_valid && feat_ready) begin
      if (row_queue.size() == 0) begin
        fail($sformatf("unexpected feature row %0d", feat_data[7:0]));
        return;
      end
      expected = row_queue.pop_front();
      if (beat != expected) begin
        fail($sformatf("row mismatch: got row %0d last %0b %h, expected row %0d last %0b %h",
                       beat[7:0], beat[136], beat[135:8], expected[7:0], expected[136],
                       expected[135:8]));
      end
      if (feat_last) begin
        feat_last_cycle = cycle + 1;
      end
    end
  endfunction

  // Coordinate monitor
  function automatic void monitor_coords();
    logic [39:0] expected;
    if (core_checks && coord_stalled && !core_rst_before) begin
      if (!coord_valid) begin
        fail("coord_valid fell without a transfer");
      end else if (coord_data != coord_held) begin
        fail("coord_data changed while stalled");
      end
    end
    coord_ready = (coord_ready_percent >= 100) ? 1'b1 : stimulus::chance(coord_ready_percent);
    coord_stalled = 0;
    if (!core_checks) begin
      return;
    end
    if (coord_valid && !coord_ready) begin
      coord_stalled = 1;
      coord_held = coord_data;
      coord_stalls++;
    end
    if (coord_valid && coord_ready) begin
      coord_transfers++;
      if (coord_queue.size() == 0) begin
        fail($sformatf("unexpected coordinate beat %h", coord_data));
        return;
      end
      expected = coord_queue.pop_front();
      if (coord_data != expected) begin
        fail($sformatf("coordinate mismatch: got index %0d coord %h, expected index %0d coord %h",
                       coord_data[39:32], coord_data[31:0], expected[39:32], expected[31:0]));
      end
    end
  endfunction

  // Register-domain reset checks, one reg_clk cycle apart
  always @(negedge core_clk) begin
    if (reg_clk == 1'b0) begin
      reg_rst_before = reg_rst_now;
      reg_rst_now = !reg_pin_history[SYNC_STAGES - 1];
      if (reg_rst_before) begin
        reg_checks = 1;
        if (!reg_reset_marked) begin
          reg_reset_marked = 1;
          reg_resets++;
          registers.reset();
          overflow_expected = core_overflow_level;
          overflow_known = 1;
          weight_error_expected = 0;
          weight_error_known = 1;
        end
      end else begin
        reg_reset_marked = 0;
      end
      if (reg_checks && reg_rst_now && (axil_awready || axil_wready || axil_arready)) begin
        fail("AXI4-Lite ready high during reg reset");
      end
      if (reg_checks && |({axil_arready, axil_wready, axil_awready} & axil_ready_before)) begin
        fail("AXI4-Lite ready high for two reg_clk cycles in a row");
      end
      axil_ready_before = {axil_arready, axil_wready, axil_awready};

      // Expect every request ready within two cycles of the release
      if (reg_rst_before && !reg_rst_now) begin
        reg_release_count = 1;
        reg_release_offered = '0;
      end else if (reg_release_count > 0) begin
        reg_release_count++;
      end
      if (reg_release_count > 0) begin
        reg_release_offered |= {axil_arready, axil_wready, axil_awready};
        if (reg_release_count == RESPONSE_EDGES + 1) begin
          if (reg_checks && reg_release_offered != 3'b111) begin
            fail($sformatf("AXI4-Lite readies %b not all raised within two cycles of reg reset",
                           reg_release_offered));
          end
          reg_release_count = 0;
        end
      end
      if (reg_checks && reg_rst_before && (axil_bvalid || axil_rvalid)) begin
        fail("AXI4-Lite response valid after reg reset");
      end
    end
  end

  // Register-domain edge count for request order
  longint reg_edges = 0;
  longint axil_aw_edge = 0;
  longint axil_w_edge = 0;
  longint axil_ar_edge = 0;
  int w_waits_after_aw = 0;
  int aw_waits_after_w = 0;

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
  end

  // Test sequences and their helpers
  // They are class methods so that the simulator builds each once, because a module task is
  // expanded at every call.
  class sequences;

    // Clock edges for tests
    static task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task reg_tick();
      do begin
        @(negedge core_clk);
      end while (reg_clk != 1'b0);
    endtask

    // AXI4-Lite master
    // Requests and responses run together so that a write and a read can be issued in one cycle.
    static task axil_access(input bit do_write, input logic [11:0] write_addr,
                            input logic [31:0] write_data, input logic [3:0] write_strobe,
                            input int aw_delay, input int w_delay, input bit do_read,
                            input logic [11:0] read_addr, input int ar_delay,
                            output logic [1:0] write_resp, output logic [31:0] read_data,
                            output logic [1:0] read_resp, output bit aborted);
      bit aw_pending;
      bit w_pending;
      bit ar_pending;
      bit b_pending;
      bit r_pending;
      bit b_stalled;
      bit r_stalled;
      logic [1:0] b_held;
      logic [33:0] r_held;
      int tick;
      int activity;
      bit late;
      activity = 0;
      late = 0;
      aw_pending = do_write;
      w_pending = do_write;
      b_pending = do_write;
      ar_pending = do_read;
      r_pending = do_read;
      b_stalled = 0;
      r_stalled = 0;
      b_held = '0;
      r_held = '0;
      write_resp = 2'b11;
      read_resp = 2'b11;
      read_data = '0;
      aborted = 0;
      tick = 0;
      reg_tick();
      while (aw_pending || w_pending || ar_pending || b_pending || r_pending) begin
        if (!reg_rst_n) begin
          aborted = 1;
          break;
        end

        // Check held responses
        if (b_stalled && (!axil_bvalid || axil_bresp != b_held)) begin
          fail("B response dropped or changed while bready was low");
        end
        if (r_stalled && (!axil_rvalid || {axil_rresp, axil_rdata} != r_held)) begin
          fail("R response dropped or changed while rready was low");
        end
        if (!b_pending && axil_bvalid) begin
          fail("B response without a write, or repeated");
        end
        if (!r_pending && axil_rvalid) begin
          fail("R response without a read, or repeated");
        end
        if (axil_bvalid && (aw_pending || w_pending)) begin
          fail("B response before both AW and W transferred");
        end
        if (axil_rvalid && ar_pending) begin
          fail("R response before AR transferred");
        end
        if (!late && !axil_bvalid && !axil_rvalid && tick > activity + RESPONSE_EDGES + 1
            && ((b_pending && !aw_pending && !w_pending) || (r_pending && !ar_pending))) begin
          late = 1;
          fail($sformatf("AXI4-Lite response later than %0d reg_clk edges", RESPONSE_EDGES));
        end

        // Drive requests
        master_awvalid = aw_pending && tick >= aw_delay;
        master_awaddr = write_addr;
        master_wvalid = w_pending && tick >= w_delay;
        master_wdata = write_data;
        master_wstrb = write_strobe;
        master_arvalid = ar_pending && tick >= ar_delay;
        master_araddr = read_addr;
        master_bready = b_pending && stimulus::chance(response_ready_percent);
        master_rready = r_pending && stimulus::chance(response_ready_percent);
        if (master_wvalid && !axil_wready && !aw_pending && do_write) begin
          w_waits_after_aw++;
        end
        if (master_awvalid && !axil_awready && !w_pending && do_write) begin
          aw_waits_after_w++;
        end

        // Decide transfers at the next reg_clk edge
        if (master_awvalid && axil_awready) begin
          aw_pending = 0;
          activity = tick;
          axil_aw_edge = reg_edges + 1;
        end
        if (master_wvalid && axil_wready) begin
          w_pending = 0;
          activity = tick;
          axil_w_edge = reg_edges + 1;
        end
        if (master_arvalid && axil_arready) begin
          ar_pending = 0;
          activity = tick;
          axil_ar_edge = reg_edges + 1;
        end
        b_stalled = axil_bvalid && !master_bready;
        b_held = axil_bresp;
        r_stalled = axil_rvalid && !master_rready;
        r_held = {axil_rresp, axil_rdata};
        if (axil_bvalid && master_bready) begin
          write_resp = axil_bresp;
          b_pending = 0;
          activity = tick;
        end
        if (axil_rvalid && master_rready) begin
          read_resp = axil_rresp;
          read_data = axil_rdata;
          r_pending = 0;
          activity = tick;
        end
        reg_tick();
        tick++;
        if (tick > 3000) begin
          fail($sformatf("AXI4-Lite access timed out (write %0b at %h, read %0b at %h)",
                         do_write, write_addr, do_read, read_addr));
          aborted = 1;
          break;
        end
      end
      master_awvalid = 1'b0;
      master_wvalid = 1'b0;
      master_arvalid = 1'b0;
      master_bready = 1'b0;
      master_rready = 1'b0;
      if (!aborted && do_write && axil_bvalid) begin
        fail("B response repeated after its transfer");
      end
      if (!aborted && do_read && axil_rvalid) begin
        fail("R response repeated after its transfer");
      end
    endtask

    // Register map
    static function bit mapped(logic [11:0] addr);
      addr[1:0] = 2'b00;
      return addr == ADDR_ID || addr == ADDR_CONFIG || addr == ADDR_STATUS
          || addr == ADDR_PAIR_COUNT || addr == ADDR_PAIR_CYCLES
          || (addr >= ADDR_BIAS && addr < ADDR_SCALE + 12'h040);
    endfunction

    // Apply an accepted write to the reference
    static function void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
      if (parameters::writable(addr)) begin
        registers.write(addr, data, strobe);
      end else if ({addr[11:2], 2'b00} == ADDR_STATUS && strobe[0]) begin
        if (data[0]) begin
          overflow_expected = core_overflow_level;
          overflow_known = 1;
        end
        if (data[1]) begin
          weight_error_expected = 0;
          weight_error_known = 1;
        end
      end
    endfunction

    static task csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                          logic [1:0] expected, string what);
      logic [1:0] response;
      logic [31:0] unused_data;
      logic [1:0] unused_resp;
      bit aborted;
      axil_access(1, addr, data, strobe, 0, 0, 0, '0, 0, response, unused_data, unused_resp,
                  aborted);
      if (aborted) begin
        return;
      end
      if (response != expected) begin
        fail($sformatf("%s: write to %h answered %0d, expected %0d", what, addr, response,
                       expected));
      end
      if (response == RESP_OKAY) begin
        apply_write(addr, data, strobe);
      end
    endtask

    static task csr_read(logic [11:0] addr, output logic [31:0] data);
      logic [1:0] response;
      logic [1:0] unused_resp;
      bit aborted;
      axil_access(0, '0, '0, '0, 0, 0, 1, addr, 0, unused_resp, data, response, aborted);
      if (aborted) begin
        return;
      end
      if (mapped(addr) && response != RESP_OKAY) begin
        fail($sformatf("read of %h answered %0d", addr, response));
      end
      if (!mapped(addr) && (response != RESP_SLVERR || data != '0)) begin
        fail($sformatf("unmapped read of %h answered %0d with %h", addr, response, data));
      end
    endtask

    static task csr_expect(logic [11:0] addr, logic [31:0] expected, string what);
      logic [31:0] data;
      csr_read(addr, data);
      if (data != expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
      end
    endtask

    // Compare every parameter register with the reference
    static task check_parameters(string what);
      csr_expect(ADDR_CONFIG, registers.read(ADDR_CONFIG), what);
      for (int c = 0; c < CHANNELS; c++) begin
        csr_expect(ADDR_BIAS + 12'(4 * c), registers.read(ADDR_BIAS + 12'(4 * c)), what);
        csr_expect(ADDR_SCALE + 12'(4 * c), registers.read(ADDR_SCALE + 12'(4 * c)), what);
      end
    endtask

    static task read_status(output logic [31:0] status);
      csr_read(ADDR_STATUS, status);
    endtask

    static task check_sticky(string what);
      logic [31:0] status;
      read_status(status);
      if (overflow_known && status[0] != overflow_expected) begin
        fail($sformatf("%s: STATUS.OVERFLOW is %0b, expected %0b", what, status[0],
                       overflow_expected));
      end
      if (weight_error_known && status[1] != weight_error_expected) begin
        fail($sformatf("%s: STATUS.WGT_ERR is %0b, expected %0b", what, status[1],
                       weight_error_expected));
      end
    endtask

    // Poll STATUS until the core is idle with no clear or load open
    static task wait_idle(string what);
      logic [31:0] status;
      for (int poll = 0; poll < 600; poll++) begin
        read_status(status);
        if (status[5:4] == 2'(PHASE_IDLE) && !status[6] && !status[7]) begin
          return;
        end
      end
      fail($sformatf("%s: core never returned to idle (STATUS %h)", what, status));
    endtask

    static task program_parameters(parameters setting);
      csr_write(ADDR_CONFIG, {23'd0, setting.relu, 2'd0, setting.shift}, 4'hF, RESP_OKAY,
                "program");
      for (int c = 0; c < CHANNELS; c++) begin
        csr_write(ADDR_BIAS + 12'(4 * c), setting.bias[c], 4'hF, RESP_OKAY, "program");
        csr_write(ADDR_SCALE + 12'(4 * c), {16'd0, setting.scale[c]}, 4'hF, RESP_OKAY, "program");
      end
    endtask

    // Queue a weight load of count beats, wgt_tlast on the final one
    static task send_weights(beat_list_t layer, int gap_low, int gap_high);
      foreach (layer[n]) begin
        weight_item_t item;
        item.data = layer[n];
        item.last = (n == layer.size() - 1);
        item.gap = stimulus::random_range(gap_low, gap_high);
        weight_queue.push_back(item);
      end
    endtask

    static task wait_weights(string what);
      for (int waited = 0; weight_queue.size() > 0; waited++) begin
        if (waited > 20000) begin
          fail($sformatf("%s: weight load stuck with %0d beats left", what, weight_queue.size()));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    static task load_layer(beat_list_t layer, string what);
      send_weights(layer, 0, 0);
      wait_weights(what);
      wait_idle(what);
    endtask

    static task send_voxels(voxel_list_t list, int gap_low, int gap_high, bit last);
      foreach (list[n]) begin
        voxel_item_t item;
        item.data = list[n];
        item.last = last && (n == list.size() - 1);
        item.gap = stimulus::random_range(gap_low, gap_high);
        voxel_queue.push_back(item);
      end
    endtask

    // Build a tile in the model and queue its beats
    static function tile_model model_tile(voxel_list_t list, weight_memory layer);
      tile_model tile;
      tile = new();
      foreach (list[n]) begin
        tile.add_voxel(list[n], layer);
      end
      return tile;
    endfunction

    static function void expect_coords(tile_model tile);
      foreach (tile.coords[n]) begin
        coord_queue.push_back(tile.coords[n]);
      end
    endfunction

    static function void expect_rows(tile_model tile, parameters setting);
      for (int r = 0; r < tile.rows(); r++) begin
        row_queue.push_back({r == tile.rows() - 1, tile.row(r, setting, drain)});
      end
    endfunction

    static task expect_tile(voxel_list_t list, output tile_model tile);
      if (!weights.all_known()) begin
        fail("bench: tile started before a complete weight load");
      end
      tile = model_tile(list, weights);
      expect_coords(tile);
      expect_rows(tile, registers);
    endtask

    // Pick parameters under which the tile's sums show through the drain
    // Channels of one parity get the smallest shift that keeps every row unsaturated. Channels
    // of the other parity get a scale of 2^shift and a bias that cancels one row's sum, so
    // that row reads 0 exactly and any bit error in its sum is seen.
    static function parameters sensitive_setting(tile_model tile, int parity);
      parameters setting;
      longint largest;
      int shift;
      setting = new();
      largest = 0;
      for (int r = 0; r < tile.rows(); r++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          longint value;
          value = longint'($signed(tile.sums[r][c]));
          value = (value < 0) ? -value : value;
          largest = (value > largest) ? value : largest;
        end
      end
      shift = 0;
      while (shift < 15 && largest + (64'd1 << shift) / 2 >= 64'd127 << shift) begin
        shift++;
      end
      setting.shift = 6'(shift);
      setting.relu = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (c % 2 == parity) begin
          setting.bias[c] = '0;
          setting.scale[c] = 16'd1;
        end else begin
          setting.bias[c] = -tile.sums[(c / 2) * tile.rows() / 8][c];
          setting.scale[c] = 16'(1 << shift);
        end
      end
      return setting;
    endfunction

    // Run a tile under parameters that expose its sums
    static task run_exposed_tile(voxel_list_t list, int gap_low, int gap_high, string what);
      tile_model tile;
      logic [31:0] pair_count;
      logic [31:0] pair_cycles;
      if (!weights.all_known()) begin
        fail("bench: tile started before a complete weight load");
      end
      tile = model_tile(list, weights);
      program_parameters(sensitive_setting(tile, stimulus::random_range(0, 1)));
      expect_coords(tile);
      expect_rows(tile, registers);
      note($sformatf("%s: %0d voxels, %0d parents, %0d pairs, shift %0d", what, list.size(),
                     tile.rows(), tile.pairs, registers.shift));
      voxel_first_cycle = -1;
      feat_first_valid_cycle = -1;
      send_voxels(list, gap_low, gap_high, 1);
      wait_tile(what);
      check_pair_counters(tile, what, pair_count, pair_cycles);
    endtask

    // Wait until every expected beat has left
    static task wait_tile(string what);
      for (int waited = 0; row_queue.size() > 0 || coord_queue.size() > 0 || voxel_queue.size() > 0;
           waited++) begin
        if (waited > 60000) begin
          fail($sformatf("%s: tile stuck with %0d voxels, %0d coordinates and %0d rows left", what,
                         voxel_queue.size(), coord_queue.size(), row_queue.size()));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    static task run_tile(voxel_list_t list, int gap_low, int gap_high, string what);
      tile_model tile;
      logic [31:0] pair_count;
      logic [31:0] pair_cycles;
      expect_tile(list, tile);
      note($sformatf("%s: %0d voxels, %0d parents, %0d pairs", what, list.size(), tile.rows(),
                     tile.pairs));
      voxel_first_cycle = -1;
      feat_first_valid_cycle = -1;
      send_voxels(list, gap_low, gap_high, 1);
      wait_tile(what);
      check_pair_counters(tile, what, pair_count, pair_cycles);
    endtask

    // Hold the pair counters to the model and to what the ports saw
    // No pair can reach the accumulator before the first voxel or after the first row.
    static task check_pair_counters(tile_model tile, string what, output logic [31:0] pair_count,
                                    output logic [31:0] pair_cycles);
      longint window;
      csr_read(ADDR_PAIR_COUNT, pair_count);
      csr_read(ADDR_PAIR_CYCLES, pair_cycles);
      window = feat_first_valid_cycle - voxel_first_cycle;
      if (pair_count != 32'(tile.pairs)) begin
        fail($sformatf("%s: PAIR_COUNT %0d, model has %0d pairs", what, pair_count, tile.pairs));
      end
      if (longint'(pair_cycles) > window) begin
        fail($sformatf("%s: PAIR_CYCLES %0d exceeds the %0d cycles from first voxel to first row",
                       what, pair_cycles, window));
      end
      if (longint'(pair_cycles) < longint'(pair_slots) * (longint'(pair_count) - 1)) begin
        fail($sformatf("%s: PAIR_CYCLES %0d is less than %0d cycles a pair", what, pair_cycles,
                       pair_slots));
      end
    endtask

    // Reset pulses, driven just after a rising edge
    static task core_reset_pulse(int length);
      @(posedge core_clk);
      core_rst_drive = 1'b0;
      repeat (length) @(posedge core_clk);
      core_rst_drive = 1'b1;
    endtask

    static task reg_reset_pulse(int length);
      @(posedge reg_clk);
      reg_rst_drive = 1'b0;
      repeat (length) @(posedge reg_clk);
      reg_rst_drive = 1'b1;
    endtask

    static task both_reset_pulse();
      @(posedge reg_clk);
      core_rst_drive = 1'b0;
      reg_rst_drive = 1'b0;
      repeat (REG_RESET_CYCLES) @(posedge reg_clk);
      core_rst_drive = 1'b1;
      reg_rst_drive = 1'b1;
    endtask

    // Wait for the first ready after the table clear
    static task wait_ready(string what);
      for (int waited = 0; !(vox_ready || wgt_tready); waited++) begin
        if (waited > 2000) begin
          fail($sformatf("%s: no ready raised after reset", what));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    static task power_up();
      logic [31:0] id;
      core_rst_drive = 1'b0;
      reg_rst_drive = 1'b0;
      wait_cycles(2 * CORE_RESET_CYCLES + 1);
      core_rst_drive = 1'b1;
      reg_rst_drive = 1'b1;
      wait_ready("power-up");
      csr_read(ADDR_ID, id);
      lanes = int'(id[15:8]);
      if (id[31:16] != 16'h5CD0 || id[7:0] != 8'h01 || (lanes != 16 && lanes != 32)) begin
        fail($sformatf("ID reads %h", id));
        lanes = 32;
      end
      pair_slots = 256 / lanes;
      note($sformatf("ID %h, %0d lanes", id, lanes));
    endtask

    static task expect_write_refused(logic [11:0] addr, string what);
      csr_write(addr, $urandom, 4'hF, RESP_SLVERR, what);
    endtask

    // Sustained workload
    static task test_workload();
      parameters setting;
      voxel_list_t list;
      tile_model tile;
      logic [31:0] pair_count;
      logic [31:0] pair_cycles;
      real figure;
      power_up();
      load_layer(stimulus::make_layer(WEIGHT_NORMAL, WEIGHT_BEATS), "workload load");
      setting = stimulus::make_setting(SETTING_REALISTIC);
      program_parameters(setting);

      // Run one full tile with both outputs always ready
      list = stimulus::block_voxels(150, FEATURE_RELU, 1);
      voxel_first_cycle = -1;
      feat_first_valid_cycle = -1;
      expect_tile(list, tile);
      note($sformatf("workload tile: %0d voxels, %0d parents, %0d pairs", list.size(), tile.rows(),
                     tile.pairs));
      send_voxels(list, 0, 0, 1);
      wait_tile("workload");
      wait_idle("workload");

      // Check the pair counters, then report the rate
      check_pair_counters(tile, "workload", pair_count, pair_cycles);
      note($sformatf("PAIR_COUNT %0d, PAIR_CYCLES %0d, first voxel to first row %0d cycles",
                     pair_count, pair_cycles, feat_first_valid_cycle - voxel_first_cycle));
      if (pair_count > 1) begin
        figure = real'(pair_cycles) / real'(pair_count - 1);
        $display("FIGURE pair_cycles %.3f", figure);
      end
      note($sformatf("lookups: %0d first-probe hits, %0d first-probe misses, longest %0d probes",
                     tile.first_probe_hits, tile.first_probe_misses, tile.longest_probe));

      // Run surface-like tiles, whose lookups need longer probe runs
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "surface load");
      surface_tiles(SURFACE_TILES);

      // Run tiles filled toward the table's 256 parents
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "full load");
      full_tiles();
    endtask

    // Hold every surface-like tile to one pair every 256 / LANES cycles
    static task surface_tiles(int count);
      voxel_list_t list;
      tile_model tile;
      logic [31:0] pair_count;
      logic [31:0] pair_cycles;
      longint total_cycles;
      longint total_steps;
      int longest;
      real figure;
      total_cycles = 0;
      total_steps = 0;
      longest = 0;
      for (int t = 0; t < count; t++) begin
        string what;
        int lookups;
        what = $sformatf("surface tile %0d", t);
        list = stimulus::surface_voxels(SURFACE_PARENTS, FEATURE_FULL);
        voxel_first_cycle = -1;
        feat_first_valid_cycle = -1;
        expect_tile(list, tile);
        send_voxels(list, 0, 0, 1);
        wait_tile(what);
        wait_idle(what);
        check_pair_counters(tile, what, pair_count, pair_cycles);
        if (pair_count > 1) begin
          figure = real'(pair_cycles) / real'(pair_count - 1);
          lookups = tile.hits + tile.misses;
          note($sformatf("%s: %0d voxels, %0d parents, %0d cycles for %0d pairs, %.3f a pair",
                         what, list.size(), tile.rows(), pair_cycles, pair_count, figure));
          note($sformatf("%s: %0d of %0d lookups past the first probe, longest %0d probes", what,
                         lookups - tile.first_probe_hits - tile.first_probe_misses, lookups,
                         tile.longest_probe));
          if (longint'(pair_cycles) > longint'(pair_slots) * (longint'(pair_count) - 1)) begin
            fail($sformatf("%s: %.3f cycles a pair (%0d for %0d pairs), more than %0d", what,
                           figure, pair_cycles, pair_count, pair_slots));
          end
          total_cycles += longint'(pair_cycles);
          total_steps += longint'(pair_count) - 1;
          longest = (tile.longest_probe > longest) ? tile.longest_probe : longest;
        end
      end
      if (total_steps > 0) begin
        figure = real'(total_cycles) / real'(total_steps);
        note($sformatf("%0d surface tiles: %0d cycles for %0d pair steps, longest %0d probes",
                       count, total_cycles, total_steps, longest));
        $display("FIGURE surface_pair_cycles %.3f", figure);
      end
    endtask

    // Hold the pole tile and one scene of each kind to one pair every 256 / LANES cycles
    static task full_tiles();
      voxel_list_t list;
      tile_model tile;
      logic [31:0] pair_count;
      logic [31:0] pair_cycles;
      longint total_cycles;
      longint total_steps;
      int longest;
      real figure;
      real worst [SCENE_KINDS];
      int tiles [SCENE_KINDS];
      total_cycles = 0;
      total_steps = 0;
      longest = 0;
      for (int k = 0; k < SCENE_KINDS; k++) begin
        worst[k] = 0.0;
        tiles[k] = 0;
      end

      for (int t = 0; t <= SCENE_KINDS; t++) begin
        string what;
        int kind;

        // Build the tile, the pole tile first
        if (t == 0) begin
          kind = SCENE_POLES;
          what = "pole tile";
          list = stimulus::pole_voxels(FEATURE_FULL);
        end else begin
          kind = t - 1;
          what = $sformatf("full tile %0d", t);
          list = stimulus::scene_voxels(kind, FEATURE_FULL);
        end
        expect_tile(list, tile);
        if (t == 0 && (tile.rows() != 248 || tile.pairs != 281)) begin
          fail($sformatf("bench: pole tile has %0d parents and %0d pairs, expected 248 and 281",
                         tile.rows(), tile.pairs));
        end
        if (tile.rows() < FULL_PARENTS || tile.rows() > TABLE_PARENTS) begin
          fail($sformatf("bench: %s (%s) has %0d parents", what, stimulus::scene_name(kind),
                         tile.rows()));
        end

        // Run it with every stream free
        voxel_first_cycle = -1;
        feat_first_valid_cycle = -1;
        send_voxels(list, 0, 0, 1);
        wait_tile(what);
        wait_idle(what);
        check_pair_counters(tile, what, pair_count, pair_cycles);
        if (pair_count < 2) begin
          fail($sformatf("%s: PAIR_COUNT %0d", what, pair_count));
        end else begin

          // Report the rate and hold it to the limit
          figure = real'(pair_cycles) / real'(pair_count - 1);
          note($sformatf("%s (%s): %0d voxels, %0d parents, %0d cycles for %0d pairs, %s", what,
                         stimulus::scene_name(kind), list.size(), tile.rows(), pair_cycles,
                         pair_count, $sformatf("%.3f a pair, longest %0d probes", figure,
                                               tile.longest_probe)));
          if (longint'(pair_cycles) > longint'(pair_slots) * (longint'(pair_count) - 1)) begin
            fail($sformatf("%s (%s, %0d parents): %0d cycles for %0d pairs, %.3f a pair, %s", what,
                           stimulus::scene_name(kind), tile.rows(), pair_cycles, pair_count, figure,
                           $sformatf("more than %0d", pair_slots)));
          end
          total_cycles += longint'(pair_cycles);
          total_steps += longint'(pair_count) - 1;
          longest = (tile.longest_probe > longest) ? tile.longest_probe : longest;
          worst[kind] = (figure > worst[kind]) ? figure : worst[kind];
          tiles[kind]++;
        end
      end

      // Summarize by kind and over all tiles
      for (int k = 0; k < SCENE_KINDS; k++) begin
        note($sformatf("%s: %0d tiles, worst %.3f a pair", stimulus::scene_name(k), tiles[k],
                       worst[k]));
      end
      if (total_steps > 0) begin
        figure = real'(total_cycles) / real'(total_steps);
        note($sformatf("%0d full tiles: %0d cycles for %0d pair steps, longest %0d probes",
                       SCENE_KINDS + 1, total_cycles, total_steps, longest));
        $display("FIGURE full_pair_cycles %.3f", figure);
      end
    endtask

    // Tiles with reloads and drain corners
    static task test_basic();
      int styles [7] = '{SETTING_PLAIN, SETTING_ROUNDING, SETTING_LARGE_SHIFT, SETTING_SATURATE,
                         SETTING_MIXED, SETTING_TIES, SETTING_REALISTIC};
      power_up();
      for (int t = 0; t < 7; t++) begin
        voxel_list_t list;
        int weight_style;
        int feature_style;
        weight_style = (t == 3) ? WEIGHT_EXTREME : (t % 2 == 0) ? WEIGHT_FULL : WEIGHT_NORMAL;
        feature_style = (t == 3) ? FEATURE_EXTREME : (t % 2 == 0) ? FEATURE_FULL : FEATURE_RELU;
        load_layer(stimulus::make_layer(weight_style, WEIGHT_BEATS),
                   $sformatf("basic load %0d", t));
        program_parameters(stimulus::make_setting(styles[t]));
        case (t)
          0: list = stimulus::edge_voxels(12, feature_style);
          1: list.push_back(stimulus::voxel_at(stimulus::random_range(0, 4095),
                                               stimulus::random_range(0, 4095),
                                               stimulus::random_range(0, 255), feature_style));
          2: list = stimulus::block_voxels(stimulus::random_range(20, 40), feature_style, 0);
          3: list = stimulus::block_voxels(30, feature_style, 0);
          4: begin
            list = stimulus::block_voxels(25, feature_style, 0);
            list.push_back(list[3]);
            list.push_back(list[0]);
          end
          5: list = stimulus::block_voxels(40, feature_style, 0);
          default: list = stimulus::edge_voxels(20, feature_style);
        endcase
        run_tile(list, 0, (t == 1) ? 0 : 3, $sformatf("basic tile %0d", t));
        wait_idle("basic");
      end
      check_sticky("basic");

      // Expose the sums of small, full-range and extreme tiles
      // Small operands keep every sum within INT8, so each row and channel is checked exactly.
      load_layer(stimulus::make_layer(WEIGHT_SMALL, WEIGHT_BEATS), "basic small load");
      run_exposed_tile(stimulus::block_voxels(40, FEATURE_SMALL, 0), 0, 2, "exposed small tile");
      wait_idle("basic exposed");
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "basic full load");
      run_exposed_tile(stimulus::around_parent(FEATURE_FULL), 0, 1, "all 27 offsets of a parent");
      run_exposed_tile(stimulus::block_voxels(30, FEATURE_FULL, 0), 0, 2, "exposed full tile");
      wait_idle("basic exposed");
      load_layer(stimulus::make_layer(WEIGHT_EXTREME, WEIGHT_BEATS), "basic extreme load");
      run_exposed_tile(stimulus::around_parent(FEATURE_EXTREME), 0, 0, "extreme tile");
      wait_idle("basic exposed");

      // Demand that the drain corners were reached
      note($sformatf("drain: %0d values, ties %0d/%0d, saturated %0d/%0d, ReLU clamps %0d",
                     drain.values, drain.ties_positive, drain.ties_negative, drain.saturated_high,
                     drain.saturated_low, drain.relu_clamped));
      if (drain.ties_positive == 0 || drain.ties_negative == 0 || drain.saturated_high == 0
          || drain.saturated_low == 0 || drain.relu_clamped == 0) begin
        fail("stimulus missed a drain corner (ties, saturation or ReLU)");
      end
    endtask

    // Random ready on both outputs
    static task test_backpressure();
      voxel_list_t list;
      tile_model tile;
      power_up();
      send_weights(stimulus::make_layer(WEIGHT_NORMAL, WEIGHT_BEATS), 0, 3);
      wait_weights("backpressure load");
      wait_idle("backpressure load");
      program_parameters(stimulus::make_setting(SETTING_REALISTIC));

      // Hold coord_ready low over a tile start
      coord_ready_percent = 0;
      list = stimulus::block_voxels(60, FEATURE_RELU, 0);
      expect_tile(list, tile);
      note($sformatf("coord_ready low at tile start: %0d parents", tile.rows()));
      send_voxels(list, 0, 0, 1);
      wait_cycles(400);
      if (coord_transfers != 0 || voxel_queue.size() == 0) begin
        fail("voxel stream not held back while coord_ready was low");
      end
      if (voxel_stall_longest < 100) begin
        fail($sformatf("vox_ready low for only %0d cycles while coord_ready was low",
                       voxel_stall_longest));
      end
      coord_ready_percent = 50;
      feat_ready_percent = 50;
      wait_tile("backpressure hold");
      wait_idle("backpressure hold");

      // Run tiles with random ready and gaps
      for (int t = 0; t < 4; t++) begin
        feat_ready_percent = stimulus::random_range(15, 85);
        coord_ready_percent = stimulus::random_range(15, 85);
        send_weights(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), 0, 2);
        wait_weights("backpressure reload");
        wait_idle("backpressure reload");
        list = stimulus::block_voxels(stimulus::random_range(20, 50), FEATURE_FULL, 0);
        run_exposed_tile(list, 0, 4, $sformatf("backpressure tile %0d (feat %0d%%, coord %0d%%)", t,
                         feat_ready_percent, coord_ready_percent));
        wait_idle("backpressure");
      end
      note($sformatf("stalls: %0d feature, %0d coordinate", feat_stalls, coord_stalls));
      if (feat_stalls < 20 || coord_stalls < 20) begin
        fail("stimulus stalled the output streams too rarely");
      end
    endtask

    // Hash table corners
    static task test_hash();
      voxel_list_t list;
      tile_model tile;
      logic [31:0] parent;
      logic [31:0] slow;
      logic [31:0] fast;
      logic [31:0] keys [$];
      bit used [logic [31:0]];
      int accepted;
      logic [31:0] status;
      power_up();
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "hash load");
      program_parameters(stimulus::make_setting(SETTING_MIXED));

      // Pick the final voxel's two parents
      // The first will probe the long runs and the second, one lower in x, is quick.
      for (int tries = 0; ; tries++) begin
        slow = stimulus::random_parent();
        fast = slow - 32'd1;
        if (coord_x(slow) != 0 && stimulus::other_banks(fast, slow)) begin
          break;
        end
        if (tries > 100_000) begin
          fail("bench: no parent pair found for the slow lookup");
          return;
        end
      end

      // Grow two long runs in the slow parent's banks
      // Every key shares both candidate banks and both start slots, and a miss goes into the
      // shorter run, so the keys alternate between the two runs and both grow.
      keys = stimulus::colliding_parents(LONG_RUN_PARENTS + 1, slow);
      if (keys.size() < LONG_RUN_PARENTS + 1) begin
        fail($sformatf("bench: found only %0d parents for the long runs", keys.size()));
        return;
      end
      void'(keys.pop_front());
      used[slow] = 1;
      used[fast] = 1;
      foreach (keys[n]) begin
        used[keys[n]] = 1;
        list.push_back(stimulus::voxel_of_parent(keys[n], FEATURE_FULL));
      end

      // Revisit early and late keys, and add short misses in the other two banks
      list.push_back(stimulus::voxel_of_parent(keys[0], FEATURE_FULL));
      list.push_back(stimulus::voxel_of_parent(keys[94], FEATURE_FULL));
      list.push_back(stimulus::voxel_of_parent(keys[1], FEATURE_FULL));
      for (int n = 0; n < 6; ) begin
        parent = stimulus::random_parent();
        if (stimulus::other_banks(parent, slow) && !used.exists(parent)) begin
          used[parent] = 1;
          list.push_back(stimulus::voxel_of_parent(parent, FEATURE_FULL));
          n++;
        end
      end

      // End on the voxel of the slow and the quick parent
      list.push_back(stimulus::voxel_at(2 * coord_x(slow) - 1, 2 * coord_y(slow),
                                        2 * coord_z(slow), FEATURE_FULL));
      tile = model_tile(list, weights);
      note($sformatf("long-run tile: longest probe %0d, first-probe hits %0d and misses %0d",
                     tile.longest_probe, tile.first_probe_hits, tile.first_probe_misses));
      if (tile.longest_probe < 40 || tile.first_probe_hits == 0
          || tile.first_probe_misses == 0) begin
        fail("bench: long-run tile missed its lookup corners");
      end
      run_exposed_tile(list, 0, 0, "long-run tile");
      wait_idle("long-run tile");

      // Fill one bank pair with 256 parents, look half of them up again, then add a 257th
      list.delete();
      used.delete();
      keys.delete();
      while (keys.size() < TABLE_PARENTS + 8) begin
        parent = stimulus::random_parent();
        if (((first_bank(parent) == 0 && second_bank(parent) == 1)
             || (first_bank(parent) == 1 && second_bank(parent) == 0))
            && !used.exists(parent)) begin
          used[parent] = 1;
          keys.push_back(parent);
        end
      end
      for (int n = 0; n < TABLE_PARENTS; n++) begin
        list.push_back(stimulus::voxel_of_parent(keys[n], FEATURE_FULL));
      end
      for (int n = 0; n < TABLE_PARENTS / 2; n++) begin
        list.push_back(stimulus::voxel_of_parent(keys[stimulus::random_range(0, TABLE_PARENTS - 1)],
                                                 FEATURE_FULL));
      end
      for (int n = TABLE_PARENTS; n < keys.size(); n++) begin
        list.push_back(stimulus::voxel_of_parent(keys[n], FEATURE_FULL));
      end
      tile = model_tile(list, weights);
      if (!tile.overflow || tile.rows() != TABLE_PARENTS
          || tile.voxels != list.size() - keys.size() + TABLE_PARENTS + 1) begin
        fail("bench: overflow tile did not overflow at the 257th parent");
      end
      note($sformatf("overflow tile: 256 parents in banks 0 and 1, 128 of them again, longest %s",
                     $sformatf("lookup %0d probes, then a 257th", tile.longest_probe)));
      expect_coords(tile);
      send_voxels(list, 0, 0, 0);
      wait_tile_coords("overflow tile");

      // Let the input buffer fill, then expect the stream to stay stalled
      // Voxels behind the 257th may already sit in the input buffer when the overflow is
      // found, so only the stall that follows is checked.
      accepted = voxel_transfers;
      for (int quiet = 0; quiet < 300; quiet++) begin
        if (voxel_transfers != accepted) begin
          accepted = voxel_transfers;
          quiet = 0;
        end
        @(posedge core_clk);
      end
      core_overflow_level = 1;
      overflow_expected = 1;
      note($sformatf("overflow: voxel stream stalled after %0d of %0d voxels", list.size()
                     - voxel_queue.size(), list.size()));
      if (voxel_queue.size() > keys.size() - TABLE_PARENTS - 1) begin
        fail("257th voxel not taken");
      end
      if (voxel_queue.size() == 0) begin
        fail("every voxel taken after the overflow");
      end
      read_status(status);
      if (!status[0] || status[5:4] != 2'(PHASE_TILE)) begin
        fail($sformatf("STATUS %h after overflow, expected OVERFLOW in tile phase", status));
      end
      csr_write(ADDR_STATUS, 32'h1, 4'h1, RESP_OKAY, "clear overflow while it stands");
      check_sticky("overflow still standing");
      wait_cycles(200);
      if (voxel_transfers != accepted || voxel_stall_run < 500) begin
        fail("vox_ready rose during overflow");
      end

      // Recover with a core reset, with the held voxel still offered
      note("core reset to leave the overflow");
      core_reset_pulse(CORE_RESET_CYCLES);
      voxel_queue.delete();
      voxel_armed = 0;
      check_sticky("after overflow reset");
      csr_write(ADDR_STATUS, 32'h1, 4'h1, RESP_OKAY, "clear overflow");
      check_sticky("overflow cleared");
      list = stimulus::block_voxels(40, FEATURE_FULL, 0);
      run_exposed_tile(list, 0, 1, "tile after overflow");
      wait_idle("after overflow");
      check_parameters("after overflow");

      // Parents that all share one pair of probe runs
      colliding_tile();

      // Misses whose shorter run is not in the emptier bank
      insert_rule_tile();
    endtask

    // Twenty parents on one pair of probe runs, then forty hits on the last ten of them
    // Every voxel has exactly one parent, so each lookup is one pair and its probe count is
    // read from the model after that voxel.
    static task colliding_tile();
      key_list_t keys;
      voxel_list_t list;
      tile_model tile;
      int probes [$];
      bit inserted [$];
      logic [31:0] pair_cycles;
      longint bound;
      keys = stimulus::colliding_parents(COLLIDING_PARENTS, stimulus::random_parent());
      if (keys.size() < COLLIDING_PARENTS) begin
        fail($sformatf("bench: found only %0d colliding parents", keys.size()));
        return;
      end
      note($sformatf("colliding parents: banks %0d and %0d, start slots %0d and %0d",
                     first_bank(keys[0]), second_bank(keys[0]), first_slot(keys[0]),
                     second_slot(keys[0])));
      for (int n = 0; n < COLLIDING_PARENTS; n++) begin
        list.push_back(stimulus::voxel_of_parent(keys[n], FEATURE_FULL));
      end
      for (int n = 0; n < 2 * COLLIDING_PARENTS; n++) begin
        list.push_back(stimulus::voxel_of_parent(keys[COLLIDING_PARENTS / 2
                                                      + n % (COLLIDING_PARENTS / 2)],
                                                 FEATURE_FULL));
      end

      // Model the tile one lookup at a time
      if (!weights.all_known()) begin
        fail("bench: tile started before a complete weight load");
      end
      tile = new();
      foreach (list[n]) begin
        tile.add_voxel(list[n], weights);
        probes.push_back(tile.parent_table.probes);
        inserted.push_back(!tile.parent_table.hit);
      end
      if (tile.pairs != list.size() || tile.rows() != COLLIDING_PARENTS) begin
        fail($sformatf("bench: colliding tile has %0d pairs and %0d parents", tile.pairs,
                       tile.rows()));
      end
      note($sformatf("colliding tile: %0d pairs, %0d probes in all, longest %0d", tile.pairs,
                     tile.total_probes, tile.longest_probe));
      run_bounded_tile(list, tile, probes, inserted, "colliding tile", pair_cycles, bound);
    endtask

    // Run a modelled tile with every stream free and hold PAIR_CYCLES to the probe-run bound
    static task run_bounded_tile(voxel_list_t list, tile_model tile, int probes [$],
                                 bit inserted [$], string what, output logic [31:0] pair_cycles,
                                 output longint bound);
      logic [31:0] pair_count;
      expect_coords(tile);
      expect_rows(tile, registers);
      voxel_first_cycle = -1;
      feat_first_valid_cycle = -1;
      send_voxels(list, 0, 0, 1);
      wait_tile(what);
      wait_idle(what);
      check_pair_counters(tile, what, pair_count, pair_cycles);
      note($sformatf("%s: PAIR_CYCLES %0d for %0d pairs, %.3f a pair", what, pair_cycles,
                     pair_count, real'(pair_cycles) / real'(pair_count - 1)));

      // Compare with the bound
      bound = probe_bound(probes, inserted);
      note($sformatf("%s: bound from the model's probe runs %0d cycles", what, bound));
      if (longint'(pair_cycles) > bound) begin
        fail($sformatf("%s: PAIR_CYCLES %0d exceeds the probe-run bound of %0d", what,
                       pair_cycles, bound));
      end
    endtask

    // Model one single-pair voxel and keep its lookup
    static function void model_lookup(tile_model tile, logic [31:0] parent, ref voxel_list_t list,
                                      ref int probes [$], ref bit inserted [$]);
      list.push_back(stimulus::voxel_of_parent(parent, FEATURE_FULL));
      tile.add_voxel(list[list.size() - 1], weights);
      probes.push_back(tile.parent_table.probes);
      inserted.push_back(!tile.parent_table.hit);
    endfunction

    // Misses that must go into the fuller of their two banks
    // Stacked parents give one bank a long run at one start slot, and parents of the two
    // other banks leave one of those fuller. Each routed parent has the long run and an
    // empty slot of the fuller bank as candidates, so it goes into the fuller bank and its
    // later lookups hit at the first probe. Inserted into the emptier bank, it would extend
    // the long run and every later lookup would walk that run.
    static task insert_rule_tile();
      key_list_t stacked;
      key_list_t routed;
      voxel_list_t list;
      tile_model tile;
      int probes [$];
      bit inserted [$];
      int routed_lookups [$];
      int emptier_probes [$];
      bit used [logic [31:0]];
      int long_bank;
      int long_slot;
      int full_bank;
      int long_run;
      int stacked_parents;
      int fillers;
      logic [31:0] pair_cycles;
      longint bound;
      longint emptier_bound;
      if (!weights.all_known()) begin
        fail("bench: tile started before a complete weight load");
        return;
      end

      // Stack parents on one pair of start slots
      // Three pair times of parents make each run longer than a pair takes at either lane
      // count, so a walk of the long run stays visible behind the MAC work.
      stacked_parents = 3 * pair_slots;
      stacked = stimulus::colliding_parents(stacked_parents, stimulus::random_parent());
      if (stacked.size() < stacked_parents) begin
        fail($sformatf("bench: found only %0d stacked parents", stacked.size()));
        return;
      end
      long_bank = first_bank(stacked[0]);
      long_slot = first_slot(stacked[0]);
      tile = new();
      foreach (stacked[n]) begin
        used[stacked[n]] = 1;
        model_lookup(tile, stacked[n], list, probes, inserted);
      end

      // Fill the other two banks at empty start slots
      // Both runs of every filler are one probe long, so the emptier bank takes it under any
      // insert policy and the two banks fill alternately.
      fillers = 0;
      for (int tries = 0; fillers < 2 * (stacked_parents / 2 + ROUTED_PARENTS) + 4; tries++) begin
        logic [31:0] parent;
        if (tries > 100_000) begin
          fail("bench: no room left for fillers");
          return;
        end
        parent = stimulus::random_parent();
        if (!stimulus::other_banks(parent, stacked[0]) || used.exists(parent)
            || tile.parent_table.valid[first_bank(parent)][first_slot(parent)]
            || tile.parent_table.valid[second_bank(parent)][second_slot(parent)]) begin
          continue;
        end
        used[parent] = 1;
        model_lookup(tile, parent, list, probes, inserted);
        if (tile.parent_table.hit || tile.parent_table.probes != 1) begin
          fail("bench: filler was not a first-probe miss");
        end
        fillers++;
      end

      // Pick the fuller of the two filled banks
      full_bank = -1;
      for (int b = 0; b < 4; b++) begin
        if (b != first_bank(stacked[0]) && b != second_bank(stacked[0])
            && (full_bank < 0
                || tile.parent_table.used[b] > tile.parent_table.used[full_bank])) begin
          full_bank = b;
        end
      end
      note($sformatf("insert-rule tile: long run in bank %0d from slot %0d, bank %0d holds %0d %s",
                     long_bank, long_slot, full_bank, tile.parent_table.used[full_bank],
                     $sformatf("parents against %0d", tile.parent_table.used[long_bank])));
      if (tile.parent_table.used[long_bank] + ROUTED_PARENTS
          > tile.parent_table.used[full_bank]) begin
        fail("bench: insert-rule tile leaves the long-run bank no emptier than the full bank");
        return;
      end

      // Add parents on the long run and an empty slot of the full bank
      for (int tries = 0; routed.size() < ROUTED_PARENTS; tries++) begin
        logic [31:0] parent;
        int other_slot;
        if (tries > 1_000_000) begin
          fail($sformatf("bench: found only %0d parents beside the long run", routed.size()));
          return;
        end
        parent = stimulus::random_parent();
        if (used.exists(parent)) begin
          continue;
        end
        if (first_bank(parent) == long_bank && first_slot(parent) == long_slot
            && second_bank(parent) == full_bank) begin
          other_slot = second_slot(parent);
        end else if (second_bank(parent) == long_bank && second_slot(parent) == long_slot
                     && first_bank(parent) == full_bank) begin
          other_slot = first_slot(parent);
        end else begin
          continue;
        end
        if (tile.parent_table.valid[full_bank][other_slot]) begin
          continue;
        end
        used[parent] = 1;
        routed.push_back(parent);
        routed_lookups.push_back(probes.size());
        model_lookup(tile, parent, list, probes, inserted);
        if (tile.parent_table.hit || tile.parent_table.bank != full_bank) begin
          fail("bench: a routed parent did not go into the full bank");
        end
      end
      long_run = probes[routed_lookups[0]];
      if (long_run <= stacked_parents / 2) begin
        fail($sformatf("bench: long run of %0d probes is too short", long_run));
      end

      // Look the routed parents up again
      for (int round = 0; round < ROUTED_ROUNDS; round++) begin
        foreach (routed[j]) begin
          routed_lookups.push_back(probes.size());
          model_lookup(tile, routed[j], list, probes, inserted);
          if (!tile.parent_table.hit || tile.parent_table.probes != 1
              || tile.parent_table.bank != full_bank) begin
            fail("bench: a routed parent was not found at the first probe of the full bank");
          end
        end
      end
      if (tile.pairs != list.size()
          || tile.rows() != list.size() - ROUTED_ROUNDS * ROUTED_PARENTS) begin
        fail($sformatf("bench: insert-rule tile has %0d pairs and %0d parents", tile.pairs,
                       tile.rows()));
      end

      // Bound the same tile with every routed parent in the long run
      // The emptier bank would then take routed parent j at probe long_run + j of the long
      // run, where each of its lookups finds it. Nothing else moves, because the fillers
      // were placed by occupancy alone.
      emptier_probes = probes;
      foreach (routed_lookups[n]) begin
        emptier_probes[routed_lookups[n]] = long_run + n % ROUTED_PARENTS;
      end
      bound = probe_bound(probes, inserted);
      emptier_bound = probe_bound(emptier_probes, inserted);
      note($sformatf("insert-rule tile: %0d pairs, bound %0d cycles, %0d with the emptier bank",
                     tile.pairs, bound, emptier_bound));

      // Require a gap far beyond what the pair queue can absorb
      // A full queue hides at most QUEUE_PAIRS pair times of slow lookups, so a smaller gap
      // could leave an emptier-bank insert within the bound.
      if (emptier_bound - bound < 3 * QUEUE_PAIRS * pair_slots) begin
        fail($sformatf("bench: insert-rule tile bound %0d is too close to %0d", bound,
                       emptier_bound));
        return;
      end

      // Run it
      run_bounded_tile(list, tile, probes, inserted, "insert-rule tile", pair_cycles, bound);
    endtask

    // Longest pair span that a tile's probe runs allow
    // Each step between pairs is one pair time, or the lookup's probes plus three cycles and
    // one more after an insertion, whichever is longer.
    static function longint probe_bound(int probes [$], bit inserted [$]);
      longint bound;
      bound = 0;
      for (int i = 1; i < probes.size(); i++) begin
        int step;
        step = 3 + probes[i] + int'(inserted[i - 1]);
        bound += (step > pair_slots) ? step : pair_slots;
      end
      return bound;
    endfunction

    static task wait_tile_coords(string what);
      for (int waited = 0; coord_queue.size() > 0; waited++) begin
        if (waited > 60000) begin
          fail($sformatf("%s: %0d coordinates never left", what, coord_queue.size()));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    // Voxel and weight streams meeting
    static task test_streams();
      voxel_list_t list;
      beat_list_t layer;
      tile_model tile;
      weight_memory next;
      int orders [2];
      longint idle_start;
      logic [31:0] status;
      power_up();
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "streams load");
      program_parameters(stimulus::make_setting(SETTING_MIXED));

      // Offer both streams together from idle at four offsets
      orders[0] = 0;
      orders[1] = 0;
      for (int offset = 0; offset < 8; offset++) begin
        wait_cycles(offset);
        list = stimulus::block_voxels(6, FEATURE_FULL, 0);
        layer = stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS);
        voxel_first_cycle = -1;
        weight_first_cycle = -1;
        send_voxels(list, 0, 0, 1);
        send_weights(layer, 0, 0);
        while (voxel_first_cycle < 0 && weight_first_cycle < 0) begin
          @(posedge core_clk);
        end
        if (voxel_first_cycle >= 0 && weight_first_cycle >= 0) begin
          fail("voxel and weight beat transferred in one cycle");
        end
        if (voxel_first_cycle >= 0) begin
          orders[0]++;
          expect_tile(list, tile);
        end else begin
          orders[1]++;
          next = new();
          next.copy(weights);
          foreach (layer[n]) begin
            next.accept(layer[n], n == layer.size() - 1);
          end
          tile = model_tile(list, next);
          expect_coords(tile);
          expect_rows(tile, registers);
        end
        wait_tile("both streams");
        wait_weights("both streams");
        wait_idle("both streams");
      end
      note($sformatf("both streams offered: voxel first %0d times, weights first %0d times",
                     orders[0], orders[1]));
      if (orders[0] == 0 || orders[1] == 0) begin
        fail("idle arbitration never gave each stream the first transfer");
      end

      // Offer a second load right behind the first, with a tile waiting
      // At the end of the first load exactly one of the two may transfer first.
      list = stimulus::block_voxels(6, FEATURE_FULL, 0);
      layer = stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS);
      send_weights(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), 0, 0);
      while (!weights.open) begin
        @(posedge core_clk);
      end
      voxel_first_cycle = -1;
      send_voxels(list, 0, 0, 1);
      send_weights(layer, 0, 0);
      while (weights.count != 0 || weights.open) begin
        @(posedge core_clk);
      end
      while (voxel_first_cycle < 0 && !weights.open) begin
        @(posedge core_clk);
      end
      if (voxel_first_cycle >= 0) begin
        note("second load behind a load: the voxel went first");
        expect_tile(list, tile);
      end else begin
        note("second load behind a load: the second load went first");
        next = new();
        next.copy(weights);
        foreach (layer[n]) begin
          next.accept(layer[n], n == layer.size() - 1);
        end
        tile = model_tile(list, next);
        expect_coords(tile);
        expect_rows(tile, registers);
      end
      wait_tile("second load behind a load");
      wait_weights("second load behind a load");
      wait_idle("second load behind a load");

      // Offer a load at each cycle around the end of a long drain and of a short one
      // A long drain ends a few cycles after feat_last. A one-row drain ends with the table
      // clear, which is found first from the idle offer that follows it.
      for (int offset = 0; offset < 6; offset++) begin
        load_at_drain_end(10, offset);
      end
      list.delete();
      list.push_back(stimulus::voxel_of_parent(stimulus::random_parent(), FEATURE_FULL));
      run_tile(list, 0, 0, "one-row tile");
      vox_ready_cycle = -1;
      while (vox_ready_cycle < 0) begin
        @(posedge core_clk);
      end
      idle_start = vox_ready_cycle - feat_last_cycle;
      note($sformatf("idle offers start %0d cycles after a one-row tile's feat_last", idle_start));
      wait_idle("one-row tile");
      for (int offset = idle_start - 6; offset <= idle_start; offset++) begin
        load_at_drain_end(1, offset);
      end

      // Start a load right after vox_last
      // The last voxel has eight parents from offset 0 upward, and beat 0 of the new layer
      // rewrites offset 0, so a load that slips into the tile corrupts its rows.
      list = stimulus::block_voxels(20, FEATURE_FULL, 0);
      list.push_back(stimulus::voxel_at(2 * stimulus::random_range(1, 2000) + 1,
                                        2 * stimulus::random_range(1, 2000) + 1,
                                        2 * stimulus::random_range(1, 100) + 1, FEATURE_FULL));
      expect_tile(list, tile);
      feat_ready_percent = 0;
      voxel_last_flag_cycle = -1;
      weight_first_cycle = -1;
      send_voxels(list, 0, 0, 1);
      while (voxel_last_flag_cycle < 0) begin
        @(posedge core_clk);
      end
      send_weights(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), 0, 0);
      for (int waited = 0; weight_first_cycle < 0 && waited < 64 * pair_slots + 400; waited++) begin
        @(posedge core_clk);
      end
      if (weight_first_cycle < 0) begin
        fail("weights refused during the drain");
      end else if (weight_first_cycle < voxel_last_flag_cycle + 8 * pair_slots) begin
        fail($sformatf("weight beat taken %0d cycles after vox_last, before the tile's pairs ran",
                       weight_first_cycle - voxel_last_flag_cycle));
      end
      read_status(status);
      if (status[5:4] != 2'(PHASE_DRAIN) || !status[7]) begin
        fail($sformatf("STATUS %h while a load runs in a stalled drain", status));
      end
      note($sformatf("load after vox_last: first beat %0d cycles later, %0d rows still held",
                     weight_first_cycle - voxel_last_flag_cycle, row_queue.size()));
      feat_ready_percent = 100;
      wait_tile("load after vox_last");
      wait_weights("load after vox_last");
      wait_idle("load after vox_last");

      // Load during the drain of a one-row tile with the next voxel waiting
      list.delete();
      list.push_back(stimulus::voxel_at(2 * stimulus::random_range(0, 2047),
                                        2 * stimulus::random_range(0, 2047),
                                        2 * stimulus::random_range(0, 127), FEATURE_FULL));
      expect_tile(list, tile);
      voxel_last_flag_cycle = -1;
      send_voxels(list, 0, 0, 1);
      while (voxel_last_flag_cycle < 0) begin
        @(posedge core_clk);
      end
      layer = stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS);
      send_weights(layer, 0, 0);
      next = new();
      next.copy(weights);
      foreach (layer[n]) begin
        next.accept(layer[n], n == layer.size() - 1);
      end
      list = stimulus::block_voxels(10, FEATURE_FULL, 0);
      weight_last_flag_cycle = -1;
      voxel_first_cycle = -1;
      send_voxels(list, 0, 0, 1);
      wait_tile_rows_only("one-row tile");
      tile = model_tile(list, next);
      expect_coords(tile);
      expect_rows(tile, registers);
      wait_tile("tile after drain load");
      note($sformatf("one-row tile: load ended at %0d, waiting voxel taken at %0d",
                     weight_last_flag_cycle, voxel_first_cycle));
      if (weight_last_flag_cycle < 0 || voxel_first_cycle <= weight_last_flag_cycle) begin
        fail("voxel accepted before the load started in the drain had ended");
      end
      wait_idle("tile after drain load");

      // Short, long and cut loads
      weight_lengths(431);
      weight_lengths(434);
      weight_lengths(432);
      send_weights(stimulus::make_layer(WEIGHT_FULL, 200), 0, 0);
      while (weights.count < 150) begin
        @(posedge core_clk);
      end
      note("core reset cutting a load");
      core_reset_pulse(CORE_RESET_CYCLES);
      weight_queue.delete();
      weight_armed = 0;
      wait_ready("cut load");
      wait_idle("cut load");
      check_sticky("load cut by reset");
      if (!weight_error_expected) begin
        fail("bench: cut load left no weight error");
      end
      csr_write(ADDR_STATUS, 32'h2, 4'h1, RESP_OKAY, "clear WGT_ERR");
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "reload after cut");
      run_exposed_tile(stimulus::block_voxels(20, FEATURE_FULL, 0), 0, 2, "tile after cut load");
      wait_idle("tile after cut load");
      check_sticky("after reload");
    endtask

    // Offer a load some cycles after feat_last, with the next tile waiting
    // Exactly one of the two may go first. A voxel taken under an open load, or a beat taken
    // while a tile takes voxels, fails in the stream engine.
    static task load_at_drain_end(int voxels, int offset);
      voxel_list_t list;
      voxel_list_t following;
      beat_list_t layer;
      tile_model tile;
      weight_memory next;
      if (voxels == 1) begin
        list.push_back(stimulus::voxel_of_parent(stimulus::random_parent(), FEATURE_FULL));
      end else begin
        list = stimulus::block_voxels(voxels, FEATURE_FULL, 0);
      end
      following = stimulus::block_voxels(4, FEATURE_FULL, 0);
      layer = stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS);
      expect_tile(list, tile);
      voxel_last_flag_cycle = -1;
      feat_last_cycle = -1;
      send_voxels(list, 0, 0, 1);
      while (voxel_last_flag_cycle < 0) begin
        @(posedge core_clk);
      end
      voxel_first_cycle = -1;
      weight_first_cycle = -1;
      send_voxels(following, 0, 0, 1);
      while (feat_last_cycle < 0) begin
        @(posedge core_clk);
      end
      wait_cycles(offset);
      send_weights(layer, 0, 0);
      while (voxel_first_cycle < 0 && weight_first_cycle < 0) begin
        @(posedge core_clk);
      end
      if (voxel_first_cycle >= 0) begin
        expect_tile(following, tile);
      end else begin
        next = new();
        next.copy(weights);
        foreach (layer[n]) begin
          next.accept(layer[n], n == layer.size() - 1);
        end
        tile = model_tile(following, next);
        expect_coords(tile);
        expect_rows(tile, registers);
      end
      note($sformatf("%0d-row drain, load offered %0d cycles after feat_last: %s first",
                     tile.rows(), offset, (voxel_first_cycle >= 0) ? "voxel" : "weights"));
      wait_tile("load at the end of a drain");
      wait_weights("load at the end of a drain");
      wait_idle("load at the end of a drain");
    endtask

    static task wait_tile_rows_only(string what);
      for (int waited = 0; row_queue.size() > 0 || coord_queue.size() > 0; waited++) begin
        if (waited > 60000) begin
          fail($sformatf("%s: rows never left", what));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    // Load a layer of the given length, then check its status and contents
    static task weight_lengths(int count);
      bit error;
      load_layer(stimulus::make_layer(WEIGHT_FULL, count), $sformatf("%0d-beat load", count));
      error = (count != WEIGHT_BEATS);
      check_sticky($sformatf("%0d-beat load", count));
      if (weight_error_expected != error) begin
        fail("bench: weight error reference wrong");
      end
      run_exposed_tile(stimulus::block_voxels(24, FEATURE_FULL, 0), 0, 0,
                       $sformatf("tile after %0d-beat load", count));
      wait_idle("weight lengths");
      if (error) begin
        csr_write(ADDR_STATUS, 32'h2, 4'h1, RESP_OKAY, "clear WGT_ERR");
        check_sticky("WGT_ERR cleared");
      end
    endtask

    // Pair spacing at the accumulator
    // Pairs can only be spaced from the ports. Every voxel here has all-even coordinates, so it
    // has exactly one parent, and every lookup is a first-probe one, so a voxel sent g cycles
    // after a pair's full slot time reaches the MAC array g cycles after that pair's last slot.
    // Gaps of -3 to 10 cycles are swept with the next pair going to the same parent, to the one
    // before, to another old parent and to a new one. Negative gaps fill the pair queue and
    // give back-to-back pairs.
    static task test_pairs();
      voxel_list_t list;
      tile_model tile;
      logic [31:0] parents [$];
      logic [31:0] parent;
      logic [31:0] previous [2];
      int gaps [$];
      int fresh;
      power_up();
      load_layer(stimulus::make_layer(WEIGHT_SMALL, WEIGHT_BEATS), "pairs load");

      for (int attempt = 0; attempt < 200; attempt++) begin
        list.delete();
        parents.delete();
        gaps.delete();
        for (int n = 0; n < 4; n++) begin
          parents.push_back(stimulus::random_parent());
          list.push_back(stimulus::voxel_of_parent(parents[n], FEATURE_SMALL));
          gaps.push_back(2 * pair_slots);
        end
        previous[0] = parents[3];
        previous[1] = parents[2];
        fresh = 0;
        for (int gap = -3; gap <= 10; gap++) begin
          for (int step = 0; step < 8; step++) begin
            int kind;
            kind = (step + gap + 3) % 4;
            case (kind)
              0: parent = previous[0];
              1: parent = previous[1];
              2: parent = parents[stimulus::random_range(0, 3)];
              default: begin
                parent = stimulus::random_parent();
                parents.push_back(parent);
                fresh++;
              end
            endcase
            list.push_back(stimulus::voxel_of_parent(parent, FEATURE_SMALL));
            gaps.push_back((pair_slots - 1 + gap < 0) ? 0 : pair_slots - 1 + gap);
            if (parent != previous[0]) begin
              previous[1] = previous[0];
              previous[0] = parent;
            end
          end
        end
        tile = model_tile(list, weights);
        if (tile.longest_probe == 1) begin
          break;
        end
      end
      if (tile.longest_probe != 1) begin
        fail("bench: no first-probe parent set found");
      end
      note($sformatf("pair sweep: %0d pairs, %0d repeating the parent before, %0d new parents",
                     tile.pairs, tile.same_parent_runs, fresh));
      program_parameters(sensitive_setting(tile, 0));
      expect_coords(tile);
      expect_rows(tile, registers);
      foreach (list[n]) begin
        voxel_item_t item;
        item.data = list[n];
        item.last = (n == list.size() - 1);
        item.gap = gaps[n];
        voxel_queue.push_back(item);
      end
      wait_tile("pair sweep");
      wait_idle("pair sweep");

      // Repeat with every pair in the same parent, then alternating two parents
      list.delete();
      parent = stimulus::random_parent();
      previous[0] = stimulus::random_parent();
      for (int n = 0; n < 24; n++) begin
        list.push_back(stimulus::voxel_of_parent((n < 12 || n % 2 == 0) ? parent : previous[0],
                                                 FEATURE_SMALL));
      end
      run_exposed_tile(list, 0, 0, "same-parent run");
      wait_idle("same-parent run");
    endtask

    // Register interface
    static task test_csr();
      logic [31:0] data;
      logic [31:0] value;
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      bit aborted;
      logic [11:0] unmapped [7] = '{12'h014, 12'h018, 12'h03C, 12'h03F, 12'h0C0, 12'h100, 12'hFFF};
      logic [31:0] id_value;
      int same_cycle;
      voxel_list_t list;
      tile_model tile;
      logic [31:0] status;
      power_up();

      // Reset values
      check_parameters("reset values");
      check_sticky("reset values");
      read_status(status);
      if (status[5:4] != 2'(PHASE_IDLE) || status[7:6] != 2'b00) begin
        fail($sformatf("STATUS %h after reset", status));
      end

      // Write and read back every parameter
      response_ready_percent = 40;
      csr_write(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "config");
      for (int c = 0; c < CHANNELS; c++) begin
        csr_write(ADDR_BIAS + 12'(4 * c), $urandom, 4'hF, RESP_OKAY, "bias");
        csr_write(ADDR_SCALE + 12'(4 * c), $urandom, 4'hF, RESP_OKAY, "scale");
      end
      check_parameters("write all");

      // Byte strobes
      csr_write(ADDR_BIAS + 12'h00C, 32'hA1B2_C3D4, 4'b0101, RESP_OKAY, "bias strobes");
      csr_write(ADDR_SCALE + 12'h014, 32'h0000_5A5A, 4'b0010, RESP_OKAY, "scale strobes");
      csr_write(ADDR_CONFIG, 32'h0000_0000, 4'b0010, RESP_OKAY, "config strobes");
      csr_write(ADDR_CONFIG, 32'h0000_0115, 4'b0001, RESP_OKAY, "config shift strobe");
      csr_write(ADDR_BIAS + 12'h03C, 32'h1234_5678, 4'b0000, RESP_OKAY, "no strobes");
      check_parameters("strobes");

      // Read-only and unmapped addresses
      csr_read(ADDR_ID, value);
      csr_write(ADDR_ID, ~value, 4'hF, RESP_SLVERR, "ID write");
      csr_expect(ADDR_ID, value, "ID write");
      id_value = value;
      csr_read(ADDR_PAIR_COUNT, value);
      csr_write(ADDR_PAIR_COUNT, ~value, 4'hF, RESP_SLVERR, "PAIR_COUNT write");
      csr_expect(ADDR_PAIR_COUNT, value, "PAIR_COUNT write");
      csr_read(ADDR_PAIR_CYCLES, value);
      csr_write(ADDR_PAIR_CYCLES, ~value, 4'hF, RESP_SLVERR, "PAIR_CYCLES write");
      csr_expect(ADDR_PAIR_CYCLES, value, "PAIR_CYCLES write");
      foreach (unmapped[n]) begin
        csr_write(unmapped[n], $urandom, 4'hF, RESP_SLVERR, "unmapped write");
        csr_read(unmapped[n], data);
      end
      check_parameters("read-only and unmapped");

      // Address bits 1:0 are ignored
      csr_write(ADDR_CONFIG + 12'h3, 32'h0000_012A, 4'hF, RESP_OKAY, "unaligned config");
      csr_write(ADDR_BIAS + 12'h015, $urandom, 4'hF, RESP_OKAY, "unaligned bias");
      csr_expect(ADDR_SCALE + 12'h02E, registers.read(ADDR_SCALE + 12'h02C), "unaligned scale");
      csr_expect(ADDR_ID + 12'h1, id_value, "unaligned ID");
      check_parameters("unaligned");

      // Write and read issued together, and with AW, W and AR apart
      // The write goes first when it is pending no later than the read, which the transfer
      // edges of AW, W and AR tell.
      same_cycle = 0;
      for (int n = 0; n < 12; n++) begin
        logic [11:0] addr;
        logic [31:0] previous_value;
        bit write_first;
        longint write_edge;
        addr = (n % 3 == 0) ? ADDR_CONFIG
             : (n % 3 == 1) ? ADDR_BIAS + 12'(4 * stimulus::random_range(0, 15))
                            : ADDR_SCALE + 12'(4 * stimulus::random_range(0, 15));
        previous_value = registers.read(addr);
        value = $urandom;
        axil_access(1, addr, value, 4'hF, (n < 6) ? 0 : stimulus::random_range(0, 3),
                    (n < 6) ? 0 : stimulus::random_range(0, 3), 1, addr, (n < 6) ? n % 3 : 0,
                    write_resp, data, read_resp, aborted);
        if (write_resp != RESP_OKAY || read_resp != RESP_OKAY) begin
          fail($sformatf("write and read of %h answered %0d and %0d", addr, write_resp, read_resp));
        end
        apply_write(addr, value, 4'hF);
        write_edge = (axil_aw_edge > axil_w_edge) ? axil_aw_edge : axil_w_edge;
        write_first = axil_ar_edge >= write_edge;
        if (axil_ar_edge == write_edge) begin
          same_cycle++;
        end
        if (data != (write_first ? registers.read(addr) : previous_value)) begin
          fail($sformatf("read of %h with a write (AW %0d, W %0d, AR %0d) returned %h", addr,
                         axil_aw_edge, axil_w_edge, axil_ar_edge, data));
        end
      end
      if (same_cycle == 0) begin
        fail("no write and read became pending in the same cycle");
      end
      check_parameters("write with read");
      response_ready_percent = 100;

      // Write with AW and W apart, in both phases of the ready offers
      // A beat held while its ready is low must be taken exactly once. Each write is read back
      // before the next, because a second copy of a W beat would be served with the next AW.
      w_waits_after_aw = 0;
      aw_waits_after_w = 0;
      for (int n = 0; n < 32; n++) begin
        logic [11:0] addr;
        addr = ADDR_BIAS + 12'(4 * (n % CHANNELS));
        value = $urandom;
        if (n >= 16) begin
          reg_tick();
        end
        axil_access(1, addr, value, 4'hF, n % 4, (n / 4) % 4, 0, '0, 0, write_resp, data,
                    read_resp, aborted);
        if (write_resp != RESP_OKAY) begin
          fail($sformatf("write to %h with AW and W apart answered %0d", addr, write_resp));
        end
        apply_write(addr, value, 4'hF);
        csr_expect(addr, value, $sformatf("write %0d with AW and W apart", n));
      end
      note($sformatf("AW and W apart: W waited after AW %0d times, AW after W %0d times",
                     w_waits_after_aw, aw_waits_after_w));
      if (w_waits_after_aw == 0 || aw_waits_after_w == 0) begin
        fail("stimulus never held AW or W waiting for its ready after the other transferred");
      end
      check_parameters("AW and W apart");

      // Sticky status bits, and the load phase on the way
      send_weights(stimulus::make_layer(WEIGHT_FULL, 431), 1, 3);
      wait_cycles(40);
      read_status(status);
      if (status[5:4] != 2'(PHASE_LOAD) || !status[7]) begin
        fail($sformatf("STATUS %h during a load", status));
      end
      wait_weights("short load");
      wait_idle("short load");
      check_sticky("short load");
      csr_write(ADDR_STATUS, 32'h0, 4'hF, RESP_OKAY, "status write 0");
      csr_write(ADDR_STATUS, 32'h2, 4'h0, RESP_OKAY, "status write without strobe");
      csr_write(ADDR_STATUS, 32'h1, 4'h1, RESP_OKAY, "status clear other bit");
      check_sticky("status writes that clear nothing");
      csr_write(ADDR_STATUS, 32'h2, 4'h1, RESP_OKAY, "status clear");
      check_sticky("status cleared");

      // Refused writes during a tile and a drain
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "csr load");
      program_parameters(stimulus::make_setting(SETTING_MIXED));
      list = stimulus::block_voxels(40, FEATURE_FULL, 0);
      expect_tile(list, tile);
      send_voxels(list[0:list.size() - 2], 0, 0, 0);
      wait_cycles(40);
      read_status(status);
      if (status[5:4] != 2'(PHASE_TILE)) begin
        fail($sformatf("STATUS %h during a tile", status));
      end
      expect_write_refused(ADDR_CONFIG, "config during tile");
      expect_write_refused(ADDR_BIAS + 12'h020, "bias during tile");
      expect_write_refused(ADDR_SCALE + 12'h03C, "scale during tile");
      csr_write(ADDR_STATUS, 32'h3, 4'h1, RESP_OKAY, "status during tile");
      feat_ready_percent = 0;
      feat_first_valid_cycle = -1;
      send_voxels(list[list.size() - 1:list.size() - 1], 0, 0, 1);
      while (feat_first_valid_cycle < 0) begin
        @(posedge core_clk);
      end
      read_status(status);
      if (status[5:4] != 2'(PHASE_DRAIN)) begin
        fail($sformatf("STATUS %h during a drain", status));
      end
      expect_write_refused(ADDR_CONFIG, "config during drain");
      expect_write_refused(ADDR_BIAS, "bias during drain");
      expect_write_refused(ADDR_SCALE + 12'h010, "scale during drain");
      feat_ready_percent = 100;
      wait_tile("refused writes");
      wait_idle("refused writes");
      check_parameters("refused writes");
      csr_expect(ADDR_PAIR_COUNT, 32'(tile.pairs), "PAIR_COUNT");

      // Read held behind a write response while later writes arrive
      read_behind_writes();
      check_parameters("read behind writes");
    endtask

    // Serve a read that waits behind a write response ahead of the writes that follow it
    // Edges count core cycles from a reg_clk edge, so the reg_clk edges are the even ones.
    // Each request is offered from its edge until it transfers. bready is high one reg_clk
    // cycle in nine, so every write response waits, and rready is always high.
    static task read_behind_writes();
      localparam int WRITES = 13;
      localparam int BREADY_EDGES = 18;
      int offer [WRITES];
      logic [11:0] address [WRITES];
      logic [31:0] value [WRITES];
      longint aw_edge [WRITES];
      longint w_edge [WRITES];
      longint pending [WRITES];
      longint b_raised [WRITES];
      longint b_edge [WRITES];
      logic [1:0] b_resp [WRITES];
      int aw_next;
      int w_next;
      int b_next;
      int served;
      longint ar_edge;
      longint r_raised;
      longint r_edge;
      longint read_limit;
      logic [31:0] read_data;
      logic [1:0] read_resp;
      logic [31:0] config_value;
      longint base;
      longint core_edge;
      bit aligned;

      // Give CONFIG a value of its own
      csr_write(ADDR_CONFIG, {23'd0, 1'($urandom), 2'd0, 6'($urandom)} | 32'h1, 4'hF, RESP_OKAY,
                "config before read order");
      config_value = registers.read(ADDR_CONFIG);

      // Find an edge at which the idle slave offers AW, W and AR together
      // The offers of the write and read channels drift apart with the history of the slave,
      // so a write and a read with random response readiness are issued until they line up.
      response_ready_percent = 50;
      aligned = 0;
      for (int attempt = 0; attempt < 32 && !aligned; attempt++) begin
        for (int wait_edges = 0; wait_edges < 4 && !aligned; wait_edges++) begin
          reg_tick();
          aligned = axil_awready && axil_wready && axil_arready;
        end
        if (!aligned) begin
          logic [31:0] bias;
          logic [31:0] data;
          logic [1:0] write_resp;
          logic [1:0] config_resp;
          bit aborted;
          bias = $urandom;
          axil_access(1, ADDR_BIAS + 12'h03C, bias, 4'hF, 0, 0, 1, ADDR_CONFIG, 0, write_resp,
                      data, config_resp, aborted);
          if (write_resp != RESP_OKAY || config_resp != RESP_OKAY || data != config_value) begin
            fail($sformatf("write to BIAS[15] with a CONFIG read answered %0d and %0d with %h",
                           write_resp, config_resp, data));
          end
          apply_write(ADDR_BIAS + 12'h03C, bias, 4'hF);
        end
      end
      response_ready_percent = 100;
      if (!aligned) begin
        fail("bench: AW, W and AR readies never offered together");
        return;
      end

      // Schedule SCALE[0], then BIAS[0] with the CONFIG read, then BIAS[1] to BIAS[11]
      for (int n = 0; n < WRITES; n++) begin
        offer[n] = (n == 0) ? 20 : (n == 1) ? 32 : (n == 2) ? 42 : 60 + BREADY_EDGES * (n - 3);
        address[n] = (n == 0) ? ADDR_SCALE : ADDR_BIAS + 12'(4 * (n - 1));
        value[n] = (n == 0) ? 32'd7 : $urandom;
        aw_edge[n] = -1;
        w_edge[n] = -1;
        pending[n] = -1;
        b_raised[n] = -1;
        b_edge[n] = -1;
        b_resp[n] = 2'b11;
      end
      aw_next = 0;
      w_next = 0;
      b_next = 0;
      served = 0;
      ar_edge = -1;
      r_raised = -1;
      r_edge = -1;
      read_data = '0;
      read_resp = 2'b11;
      base = cycle + 1;

      // Drive and watch one reg_clk edge at a time
      for (core_edge = 0; core_edge < 4000 && (b_next < WRITES || r_edge < 0);
           core_edge += 2) begin
        if (cycle + 1 - base != core_edge) begin
          fail("bench: read order sequence lost its edge count");
          break;
        end

        // Note when each response is first offered
        if (axil_bvalid && b_next < WRITES && b_raised[b_next] < 0) begin
          b_raised[b_next] = core_edge;
          if (b_next >= served) begin
            fail($sformatf("B response at edge %0d with no write pending", core_edge));
          end
        end
        if (axil_rvalid && r_raised < 0) begin
          r_raised = core_edge;
          if (ar_edge < 0) begin
            fail($sformatf("R response at edge %0d before the AR transferred", core_edge));
          end
        end

        // Offer requests
        master_awvalid = aw_next < WRITES && core_edge >= offer[(aw_next < WRITES) ? aw_next : 0];
        master_awaddr = address[(aw_next < WRITES) ? aw_next : 0];
        master_wvalid = w_next < WRITES && core_edge >= offer[(w_next < WRITES) ? w_next : 0];
        master_wdata = value[(w_next < WRITES) ? w_next : 0];
        master_wstrb = 4'hF;
        master_arvalid = ar_edge < 0 && core_edge >= 32;
        master_araddr = ADDR_CONFIG;
        master_bready = core_edge % BREADY_EDGES == 0;
        master_rready = 1'b1;

        // Decide transfers at the coming edge
        if (master_awvalid && axil_awready) begin
          aw_edge[aw_next] = core_edge;
          aw_next++;
        end
        if (master_wvalid && axil_wready) begin
          w_edge[w_next] = core_edge;
          w_next++;
        end
        while (served < WRITES && aw_edge[served] >= 0 && w_edge[served] >= 0) begin
          pending[served] = (aw_edge[served] > w_edge[served]) ? aw_edge[served] : w_edge[served];
          served++;
        end
        if (master_arvalid && axil_arready) begin
          ar_edge = core_edge;
        end
        if (axil_bvalid && master_bready && b_next < WRITES) begin
          b_edge[b_next] = core_edge;
          b_resp[b_next] = axil_bresp;
          b_next++;
        end
        if (axil_rvalid && master_rready && r_edge < 0) begin
          r_edge = core_edge;
          read_data = axil_rdata;
          read_resp = axil_rresp;
        end
        reg_tick();
      end
      master_awvalid = 1'b0;
      master_wvalid = 1'b0;
      master_arvalid = 1'b0;
      master_bready = 1'b0;
      master_rready = 1'b0;
      note($sformatf("read order: writes pending at edges %0d, %0d, %0d to %0d, read at %0d",
                     pending[0], pending[1], pending[2], pending[WRITES - 1], ar_edge));
      note($sformatf("read order: B valid at edges %0d, %0d, %0d and taken at %0d, %0d, %0d",
                     b_raised[0], b_raised[1], b_raised[2], b_edge[0], b_edge[1], b_edge[2]));

      // Check every response and keep the reference up to date
      for (int n = 0; n < WRITES; n++) begin
        if (b_edge[n] < 0) begin
          fail($sformatf("read order: write %0d to %h never answered", n, address[n]));
        end else if (b_resp[n] != RESP_OKAY) begin
          fail($sformatf("read order: write to %h answered %0d", address[n], b_resp[n]));
        end else begin
          apply_write(address[n], value[n], 4'hF);
        end
      end
      if (r_edge < 0) begin
        fail("read order: CONFIG read never answered");
        return;
      end
      if (read_resp != RESP_OKAY || read_data != config_value) begin
        fail($sformatf("read order: CONFIG read returned %h (%0d), expected %h", read_data,
                       read_resp, config_value));
      end

      // Check that the stimulus met the request edges
      if (ar_edge != pending[1] || ar_edge >= pending[2] || b_raised[1] >= pending[2]
          || b_edge[1] <= pending[2]) begin
        fail($sformatf("bench: read order requests at AR %0d, writes %0d and %0d, B %0d to %0d",
                       ar_edge, pending[1], pending[2], b_raised[1], b_edge[1]));
        return;
      end

      // Expect the write pending with the read served first
      if (r_raised <= b_edge[1]) begin
        fail($sformatf("read order: R offered at edge %0d before the B of the write pending %s",
                       r_raised, $sformatf("with it was taken at %0d", b_edge[1])));
      end

      // Expect the read served next, within the response latency
      // rvalid is seen at the edge after the one at which it rises.
      read_limit = ((ar_edge > b_edge[1]) ? ar_edge : b_edge[1]) + 2 * RESPONSE_EDGES;
      note($sformatf("read order: rvalid due by edge %0d, raised at edge %0d", read_limit,
                     r_raised - 2));
      if (r_raised - 2 > read_limit) begin
        fail($sformatf("read order: CONFIG read pending from edge %0d raised rvalid at %0d, %s",
                       ar_edge, r_raised - 2, $sformatf("not by %0d", read_limit)));
      end
      if (b_raised[2] >= 0 && b_raised[2] < r_raised) begin
        fail($sformatf("read order: write to %h pending from edge %0d served before the read",
                       address[2], pending[2]));
      end
    endtask

    // Core reset alone in each phase
    static task test_reset_core();
      voxel_list_t list;
      tile_model tile;
      load_and_overflow_setup("reset_core");

      // Reset during a load, with a voxel waiting
      send_weights(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), 0, 0);
      while (weights.count == 0) begin
        @(posedge core_clk);
      end
      send_voxels(stimulus::block_voxels(4, FEATURE_FULL, 0), 0, 0, 1);
      while (weights.count < 100) begin
        @(posedge core_clk);
      end
      note("core reset during a load");
      core_reset_pulse(CORE_RESET_CYCLES);
      voxel_queue.delete();
      voxel_armed = 0;
      weight_queue.delete();
      weight_armed = 0;
      send_weights(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), 0, 0);
      check_after_core_reset("reset during load");
      wait_weights("reload after reset");
      wait_idle("reload after reset");
      check_sticky("reset during load");
      csr_write(ADDR_STATUS, 32'h2, 4'h1, RESP_OKAY, "clear WGT_ERR");
      run_exposed_tile(stimulus::block_voxels(20, FEATURE_FULL, 0), 0, 0, "tile after load reset");
      wait_idle("tile after load reset");

      // Reset during a tile, next tile offered as the reset ends
      list = stimulus::block_voxels(40, FEATURE_FULL, 0);
      expect_tile(list, tile);
      send_voxels(list, 0, 2, 1);
      wait_cycles(150);
      note("core reset during a tile");
      core_reset_pulse(CORE_RESET_CYCLES);
      voxel_queue.delete();
      voxel_armed = 0;
      list = stimulus::block_voxels(20, FEATURE_FULL, 0);
      expect_tile(list, tile);
      send_voxels(list, 0, 0, 1);
      check_after_core_reset("reset during tile");
      wait_tile("tile after tile reset");
      wait_idle("tile after tile reset");
      check_parameters("reset during tile");
      check_sticky("reset during tile");

      // Reset during a drain
      list = stimulus::block_voxels(40, FEATURE_FULL, 0);
      expect_tile(list, tile);
      feat_ready_percent = 30;
      feat_first_valid_cycle = -1;
      send_voxels(list, 0, 0, 1);
      while (feat_first_valid_cycle < 0) begin
        @(posedge core_clk);
      end
      wait_cycles(60);
      note("core reset during a drain");
      core_reset_pulse(CORE_RESET_CYCLES);
      feat_ready_percent = 100;
      list = stimulus::block_voxels(20, FEATURE_FULL, 0);
      expect_tile(list, tile);
      send_voxels(list, 0, 0, 1);
      check_after_core_reset("reset during drain");
      wait_tile("tile after drain reset");
      wait_idle("tile after drain reset");
      check_parameters("reset during drain");
      check_sticky("reset during drain");
      if (core_resets != 5) begin
        fail($sformatf("bench: %0d core resets seen, expected 5", core_resets));
      end
    endtask

    // Read STATUS and the pair counters as a core reset ends
    static task check_after_core_reset(string what);
      logic [31:0] status;
      read_status(status);
      if (status[7:4] != 4'b0100) begin
        fail($sformatf("%s: STATUS %h right after core reset, expected CLEAR in idle", what,
                       status));
      end
      if (overflow_known && status[0] != overflow_expected) begin
        fail($sformatf("%s: STATUS.OVERFLOW %0b after core reset", what, status[0]));
      end
      csr_expect(ADDR_PAIR_COUNT, 32'd0, {what, ", PAIR_COUNT"});
      csr_expect(ADDR_PAIR_CYCLES, 32'd0, {what, ", PAIR_CYCLES"});
    endtask

    // Load, program and leave OVERFLOW set
    static task load_and_overflow_setup(string what);
      voxel_list_t list;
      tile_model tile;
      bit used [logic [31:0]];
      power_up();
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), {what, " load"});
      program_parameters(stimulus::make_setting(SETTING_MIXED));
      while (list.size() < TABLE_PARENTS + 1) begin
        logic [31:0] parent;
        parent = stimulus::random_parent();
        if (!used.exists(parent)) begin
          used[parent] = 1;
          list.push_back(stimulus::voxel_of_parent(parent, FEATURE_FULL));
        end
      end
      tile = model_tile(list, weights);
      expect_coords(tile);
      note($sformatf("%s: overflow tile, %0d voxels", what, list.size()));
      send_voxels(list, 0, 0, 1);
      wait_tile_coords(what);
      for (int waited = 0; voxel_queue.size() > 0 && waited < 20000; waited++) begin
        @(posedge core_clk);
      end
      core_overflow_level = 1;
      overflow_expected = 1;
      wait_cycles(50);
      check_sticky({what, " overflow"});
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_ready({what, " overflow reset"});
      check_sticky({what, " overflow reset"});
    endtask

    // Register reset alone
    static task test_reset_reg();
      voxel_list_t list;
      tile_model tile;
      int accepted_before;
      logic [31:0] pair_count;
      logic [31:0] pair_cycles;
      logic [1:0] write_resp;
      logic [31:0] data;
      logic [1:0] read_resp;
      bit aborted;
      power_up();
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "reset_reg load");
      load_layer(stimulus::make_layer(WEIGHT_FULL, 431), "reset_reg short load");
      program_parameters(stimulus::make_setting(SETTING_MIXED));
      check_sticky("before reg reset");

      // Reset the registers during a tile with voxels still flowing
      // Every voxel here has one new parent, so voxels and coordinates move every pair time.
      list.delete();
      for (int n = 0; n < 60; n++) begin
        list.push_back(stimulus::voxel_of_parent(stimulus::random_parent(), FEATURE_FULL));
      end
      tile = model_tile(list, weights);
      expect_coords(tile);
      send_voxels(list[0:list.size() - 2], 4, 8, 0);
      wait_cycles(100);
      accepted_before = voxel_transfers + coord_transfers;
      note("reg reset during a tile");
      reg_reset_pulse(REG_RESET_CYCLES);
      wait_cycles(2 * pair_slots);
      if (voxel_transfers + coord_transfers < accepted_before + 2) begin
        fail("core stopped taking voxels during a reg reset");
      end

      // Access in the first reg cycle after the reset
      axil_access(1, ADDR_CONFIG, 32'h0000_0105, 4'hF, 0, 0, 0, '0, 0, write_resp, data, read_resp,
                  aborted);
      if (write_resp != RESP_SLVERR) begin
        fail($sformatf("CONFIG write right after reg reset during a tile answered %0d",
                       write_resp));
      end
      check_parameters("reg reset during tile");
      check_sticky("reg reset during tile");
      expect_rows(tile, registers);
      send_voxels(list[list.size() - 1:list.size() - 1], 0, 0, 1);
      wait_tile("reg reset tile");
      wait_idle("reg reset tile");

      // Reset the registers in idle, then access at once
      program_parameters(stimulus::make_setting(SETTING_ROUNDING));
      csr_read(ADDR_PAIR_COUNT, pair_count);
      csr_read(ADDR_PAIR_CYCLES, pair_cycles);
      if (pair_count != 32'(tile.pairs)) begin
        fail($sformatf("PAIR_COUNT %0d after the tile, model has %0d", pair_count, tile.pairs));
      end
      note("reg reset in idle");
      reg_reset_pulse(REG_RESET_CYCLES);
      axil_access(0, '0, '0, '0, 0, 0, 1, ADDR_SCALE + 12'h008, 0, write_resp, data, read_resp,
                  aborted);
      if (read_resp != RESP_OKAY || data != 32'd1) begin
        fail($sformatf("SCALE[2] right after reg reset reads %h (%0d)", data, read_resp));
      end
      csr_write(ADDR_CONFIG, 32'h0000_0103, 4'hF, RESP_OKAY, "config after idle reset");
      check_parameters("reg reset in idle");
      csr_expect(ADDR_PAIR_COUNT, pair_count, "PAIR_COUNT across reg reset");
      csr_expect(ADDR_PAIR_CYCLES, pair_cycles, "PAIR_CYCLES across reg reset");
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "reset_reg load");
      run_tile(stimulus::block_voxels(30, FEATURE_FULL, 0), 0, 0, "tile after idle reg reset");
      wait_idle("tile after idle reg reset");

      // Offer requests through a reset, then expect them gone with it
      note("reg reset with requests offered");
      fork
        reg_reset_pulse(REG_RESET_CYCLES);
        begin
          while (reg_rst_n) begin
            @(negedge core_clk);
          end
          master_awvalid = 1'b1;
          master_awaddr = ADDR_CONFIG;
          master_wvalid = 1'b1;
          master_wdata = $urandom;
          master_wstrb = 4'hF;
          master_arvalid = 1'b1;
          master_araddr = ADDR_BIAS;
          master_bready = 1'b1;
          master_rready = 1'b1;
          while (!reg_rst_n) begin
            @(negedge core_clk);
          end
          master_awvalid = 1'b0;
          master_wvalid = 1'b0;
          master_arvalid = 1'b0;
          master_bready = 1'b0;
          master_rready = 1'b0;
        end
      join
      repeat (8) begin
        reg_tick();
        if (axil_bvalid || axil_rvalid) begin
          fail("AXI4-Lite response to a request offered during reg reset");
        end
      end
      csr_write(ADDR_BIAS + 12'h004, 32'h1357_9BDF, 4'hF, RESP_OKAY, "write after reset");
      check_parameters("requests offered during reg reset");
      if (reg_resets != 4) begin
        fail($sformatf("bench: %0d reg resets seen, expected 4", reg_resets));
      end
    endtask

    // Both resets from a random start and across clock crossings
    static task test_reset_both();
      int kinds [3] = '{0, 1, 2};
      voxel_list_t list;
      logic [31:0] status;

      // Random traffic on every input before any reset
      random_traffic = 1;
      wait_cycles(60);

      // Keep it random into the reset, then go quiet before the release
      // Drop scan_en first, because a shift edge in place of a reset edge would leave
      // random state behind.
      random_traffic = 2;
      fork
        both_reset_pulse();
        begin
          wait_cycles(CORE_RESET_CYCLES - 2);
          random_traffic = 0;
        end
      join
      check_reset_outputs("random start");
      wait_ready("random start");
      check_parameters("random start");
      check_sticky("random start");
      lanes_from_id();
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "random start load");
      run_exposed_tile(stimulus::block_voxels(20, FEATURE_FULL, 0), 0, 0, "tile after random start");
      wait_idle("tile after random start");

      // Resets at each core cycle of a weight-error crossing, with register traffic running
      for (int offset = 0; offset < 4; offset++) begin
        foreach (kinds[k]) begin
          crossing_reset(kinds[k], offset);
        end
      end

      // Work after all of it
      load_layer(stimulus::make_layer(WEIGHT_FULL, WEIGHT_BEATS), "final load");
      program_parameters(stimulus::make_setting(SETTING_ROUNDING));
      run_exposed_tile(stimulus::block_voxels(30, FEATURE_FULL, 0), 0, 1, "final tile");
      wait_idle("final tile");
      check_parameters("final");
    endtask

    static task lanes_from_id();
      logic [31:0] id;
      csr_read(ADDR_ID, id);
      lanes = int'(id[15:8]);
      if (id[31:16] != 16'h5CD0 || id[7:0] != 8'h01 || (lanes != 16 && lanes != 32)) begin
        fail($sformatf("ID reads %h", id));
        lanes = 32;
      end
      pair_slots = 256 / lanes;
    endtask

    // Check every control output in its reset value
    static task check_reset_outputs(string what, bit core_side = 1);
      @(negedge core_clk);
      if (core_side && (vox_ready || wgt_tready || feat_valid || coord_valid)) begin
        fail($sformatf("%s: core outputs not in reset (ready %0b%0b valid %0b%0b)", what, vox_ready,
                       wgt_tready, feat_valid, coord_valid));
      end
      if (axil_bvalid || axil_rvalid) begin
        fail($sformatf("%s: AXI4-Lite responses valid after reset", what));
      end
    endtask

    // One reset during a STATUS crossing
    // A short load sets WGT_ERR through a core pulse, and the reset lands offset core cycles
    // after its tlast beat while CONFIG writes and STATUS reads run. Whether that pulse is seen
    // depends on the cycle, so WGT_ERR is only required to clear afterwards.
    static task crossing_reset(int kind, int offset);
      bit traffic_stop;
      string name;
      name = $sformatf("%s reset %0d cycles after a short load ends",
                       (kind == 0) ? "core" : (kind == 1) ? "reg" : "both", offset);
      traffic_stop = 0;
      weight_last_flag_cycle = -1;
      send_weights(stimulus::make_layer(WEIGHT_FULL, 5 + offset), 0, 0);
      fork
        begin
          while (!traffic_stop) begin
            logic [31:0] data;
            logic [31:0] value;
            logic [1:0] response;
            logic [1:0] unused;
            bit aborted;
            value = $urandom;
            axil_access(1, ADDR_CONFIG, value, 4'hF, 0, 0, 0, '0, 0, response, data, unused,
                        aborted);
            if (!aborted && response != RESP_OKAY) begin
              fail($sformatf("%s: CONFIG write outside a tile answered %0d", name, response));
            end
            if (!aborted && response == RESP_OKAY) begin
              apply_write(ADDR_CONFIG, value, 4'hF);
            end
            axil_access(0, '0, '0, '0, 0, 0, 1, ADDR_STATUS, 0, unused, data, response, aborted);
            if (!aborted && response != RESP_OKAY) begin
              fail($sformatf("%s: STATUS read answered %0d", name, response));
            end
            while (!reg_rst_n) begin
              @(posedge reg_clk);
            end
          end
        end
        begin
          while (weight_last_flag_cycle < 0) begin
            @(posedge core_clk);
          end
          repeat (offset) @(posedge core_clk);
          if (kind != 1) begin
            core_rst_drive = 1'b0;
          end
          if (kind != 0) begin
            reg_rst_drive = 1'b0;
          end
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          core_rst_drive = 1'b1;
          reg_rst_drive = 1'b1;
          weight_error_known = (kind == 2);
          weights.forget();
          repeat (4) @(posedge core_clk);
          traffic_stop = 1;
        end
      join
      note(name);
      check_reset_outputs(name, kind != 1);
      wait_ready(name);
      wait_idle(name);
      check_parameters(name);
      read_status_clear(name);
    endtask

    // Clear whatever the crossing left in STATUS and expect it gone
    static task read_status_clear(string what);
      csr_write(ADDR_STATUS, 32'h3, 4'h1, RESP_OKAY, what);
      check_sticky({what, ", cleared"});
    endtask
  endclass

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("seed %0d, core period %.3f ns", seed, period_ns));
    case (test_name)
      "workload": sequences::test_workload();
      "basic": sequences::test_basic();
      "backpressure": sequences::test_backpressure();
      "hash": sequences::test_hash();
      "streams": sequences::test_streams();
      "pairs": sequences::test_pairs();
      "csr": sequences::test_csr();
      "reset_core": sequences::test_reset_core();
      "reset_reg": sequences::test_reset_reg();
      "reset_both": sequences::test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sequences::wait_cycles(20);
    if (voxel_queue.size() != 0 || weight_queue.size() != 0 || row_queue.size() != 0
        || coord_queue.size() != 0) begin
      fail("beats left over at the end of the run");
    end
    finish_run();
  end

endmodule
