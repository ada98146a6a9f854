  // TEST: ZONE WALK (test=zone_walk, made by tests/zone_walk/run.sh; not one of the sign-off bench's tests)
  // After a core reset, one sector into pair 0, held once it lands. Then walk_sectors sectors back to back into
  // pair 1 at one beat a cycle. In each of them but the last, at a random beat, the offset of the next sector is
  // staged at random from -64 to +63 (the ends included), in one of three sectors with a new near-pass-through
  // coefficient set, and committed. Every sector must land within 64 cycles of its last beat (the model's
  // deadline); the run prints the worst land latency. The last sector is then held and read against the formula.
  int walk_sectors = 40;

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
    void'($value$plusargs("walk_sectors=%d", walk_sectors));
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
    queue_sector(now, -1, 0);
    for (int k = 1; k < walk_sectors; k++) begin
      next = free_slot();
      if (next < 0) begin
        fail("testbench: no free slot in the sector store");
        break;
      end
      sec_name[next] = $sformatf("walk%0d", k);
      for (int i = 0; i < COEFFS; i++) sec_coeff[next][i] = sec_coeff[now][i];
      sec_offset[next] = random_range(-64, 63);
      new_set = random_range(0, 2) == 0;
      if (new_set) begin
        near_pass_coeff(next);
        fresh++;
      end
      fill_samples(next, 1);
      make_expect(next);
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
      $display("zone walk: %s takes offset %0d%s, staged from beat %0d of %s and committed at beat %0d",
               sec_name[next], sec_offset[next], new_set ? " and a new set" : " alone", beat, sec_name[now], drv_beat);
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

