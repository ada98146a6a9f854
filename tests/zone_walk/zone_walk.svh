  // TEST: ZONE WALK (test=zone_walk, made by tests/zone_walk/run.sh; not one of the sign-off bench's tests)
  // After a core reset, one sector into pair 0, held once it lands. Then walk_sectors sectors back to back into
  // pair 1. In each of them but the last, at a random beat, the offset of the next sector is staged at random from
  // -64 to +63 (the ends included), in one of three sectors with a new near-pass-through coefficient set, and
  // committed. Every sector must land within 64 cycles of its last beat (the model's deadline); the run prints the
  // worst land latency. The last sector is then held and read against the formula.
  // Ingest is one beat a cycle. With +walk_ingest=mixed each walk sector instead takes, at random, one of the
  // patterns of walk_patterns: walk_high beats in every walk_period cycles, counted from its first beat (the
  // ingest driver of the copy that run.sh makes reads walk_high and walk_period).
  //
  // TEST: ZONE ALONE (test=zone_alone, made by tests/zone_walk/run.sh)
  // After a core reset, one sector for each offset of alone_offsets, at one beat a cycle and with the reset's
  // pass-through coefficients. Each sector's offset is committed with ingest idle and no sector in flight, 200
  // cycles before its first beat, and no commit is made during it; the next sector follows its landing. The model
  // prints each sector's land latency (the sector is named alone_d and its offset).
  int walk_sectors = 40;
  string walk_ingest = "one";
  int walk_patterns [7][2] = '{'{1, 1}, '{19, 20}, '{9, 10}, '{5, 6}, '{4, 5}, '{3, 4}, '{2, 3}};
  int alone_offsets [16] = '{-64, -63, -48, -32, -16, -1, 0, 1, 3, 4, 8, 20, 36, 40, 48, 63};

  // the ingest pattern of walk sector s: at random with +walk_ingest=mixed, else one beat a cycle (and no draw)
  function automatic void walk_pattern(input int s);
    int k;
    if (walk_ingest == "mixed") begin
      k = random_range(0, 6);
      walk_high[s] = walk_patterns[k][0];
      walk_period[s] = walk_patterns[k][1];
    end else begin
      walk_high[s] = 1;
      walk_period[s] = 1;
    end
  endfunction

  function automatic string walk_pattern_name(input int s);
    return walk_period[s] == 1 ? "one beat a cycle" : $sformatf("%0d beats in %0d", walk_high[s], walk_period[s]);
  endfunction

  function automatic void near_pass_coeff(input int s);
    default_coeff(s);
    for (int i = 0; i < 16 * taps; i++) begin
      if (i % taps == taps / 2 - 1) sec_coeff[s][i] = 8'(random_range(56, 72));
      else sec_coeff[s][i] = 8'(random_range(-4, 4));
    end
  endfunction

  task automatic test_zone_walk();
    int first;
    int now;
    int next;
    int lands;
    int beat;
    int fresh;
    bit new_set;
    string how;
    void'($value$plusargs("walk_sectors=%d", walk_sectors));
    void'($value$plusargs("walk_ingest=%s", walk_ingest));
    if (walk_ingest != "one" && walk_ingest != "mixed") fail({"unknown +walk_ingest=", walk_ingest, " (one or mixed)"});
    core_reset_pulse();
    report_lands = 1'b1;
    first = plain_sector("walk_pair0", 0);
    long_first_slot = sectors_made;
    for (int i = 0; i < LONG_SLOTS; i++) void'(new_sector("walk"));
    queue_sector(first, -1, 0);
    wait_lands(land_count + 1);
    command(OP_HOLD, 0, 1'b0, "hold of pair 0 before the zone walk");
    lands = land_count;
    fresh = 0;
    now = free_slot();
    sec_name[now] = "walk0";
    sec_offset[now] = 0;
    default_coeff(now);
    fill_samples(now, 1);
    make_expect(now);
    walk_pattern(now);
    queue_sector(now, -1, 0);
    for (int k = 1; k < walk_sectors; k++) begin
      next = free_slot();
      if (next < 0) begin
        fail("testbench: no free slot in the sector store");
        break;
      end
      sec_name[next] = $sformatf("walk%0d", k);
      for (int i = 0; i < COEFFS; i++) sec_coeff[next][i] = sec_coeff[now][i];
      // with mixed ingest, d = -64, the offset that leaves the most positions to finish after the last beat, in
      // one sector of four
      if (walk_ingest == "mixed" && random_range(0, 3) == 0) sec_offset[next] = -64;
      else sec_offset[next] = random_range(-64, 63);
      new_set = random_range(0, 2) == 0;
      if (new_set) begin
        near_pass_coeff(next);
        fresh++;
      end
      how = new_set ? " and a new set" : " alone";
      fill_samples(next, 1);
      make_expect(next);
      walk_pattern(next);
      queue_sector(next, -1, 0);
      // The staging and the commit must end within the sector: an offset alone takes some 100 cycles, a new set
      // some 2,000.
      beat = random_range(0, new_set ? BEATS - 3000 : BEATS - 400);
      wait_beat(now, beat);
      stage_config(next);
      ring_write(REG_COMMAND, COMMAND_COMMIT);
      committed_offset = staged_offset;
      for (int m = 0; m < 4 * taps; m++) committed_word[m] = staged_word[m];
      if (!(drv_active && drv_sector == now)) fail($sformatf("testbench timing: the commit meant for %s was not done within %s", sec_name[next], sec_name[now]));
      $display("zone walk: %s takes offset %0d%s at %s, staged from beat %0d of %s and committed at beat %0d",
               sec_name[next], sec_offset[next], how, walk_pattern_name(next), beat, sec_name[now], drv_beat);
      while (!(drv_active && drv_sector == next)) @(posedge core_clk);
      now = next;
    end
    wait_ingest_idle();
    wait_lands(lands + walk_sectors);
    if (land_count - lands != walk_sectors) fail($sformatf("%0d sectors landed out of %0d", land_count - lands, walk_sectors));
    command(OP_RELEASE, 0, 1'b0, "release of pair 0 after the zone walk");
    hold_and_redetect(1, "hold of the last sector of the zone walk");
    wait_iteration_end();
    command(OP_RELEASE, 1, 1'b0, "release of the last sector of the zone walk");
    $display("zone walk: %0d sectors, %0d new sets, worst align_cycles %0d", walk_sectors, fresh, worst_align);
  endtask

  task automatic test_zone_alone();
    int s;
    int lands;
    int last_pair;
    core_reset_pulse();
    report_lands = 1'b1;
    foreach (alone_offsets[k]) begin
      s = plain_sector($sformatf("alone_d%0d", alone_offsets[k]), alone_offsets[k]);
      program_config(s);
      wait_cycles(200);
      lands = land_count;
      queue_sector(s, -1, 0);
      wait_lands(lands + 1);
      if (land_count != lands + 1) fail($sformatf("zone alone: %s did not land", sec_name[s]));
      wait_cycles(20);
    end
    last_pair = pair_sector[0] == s ? 0 : 1;
    if (pair_sector[last_pair] != s) fail("zone alone: the model has the last sector in neither pair");
    hold_and_redetect(last_pair, "hold of the last sector of the zone alone run");
    wait_iteration_end();
    $display("zone alone: %0d sectors, worst align_cycles %0d", $size(alone_offsets), worst_align);
  endtask

