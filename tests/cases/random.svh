int random_collectives [$];
int stuck_chunks [$];
int clients_finished = 0;

task automatic random_configure();
  int collective;
  int participants;
  logic [63:0] members;

  for (int t = 1; t <= 6; t++)
    set_tenant(t, $urandom_range(2, 12), $urandom_range(8, 200));
  random_collectives.delete();
  for (int k = 0; k < 12; k++) begin
    collective = 160 + k * 7 + $urandom_range(0, 6);
    participants = $urandom_range(1, 6);
    members = 64'd0;
    while ($countones(members) < participants + $urandom_range(0, 3))
      members[$urandom_range(0, 63)] = 1'b1;
    set_bitmap(collective, members);
    set_collective(collective, k < 10, $urandom_range(0, 3), $urandom_range(0, 1), $urandom_range(1, 6), participants);
    random_collectives.push_back(collective);
  end
endtask

// one client grants and sends on one link or spread, now and then with a stray or a stuck chunk
task automatic random_client(int chunks);
  int collective;
  int tenant;
  int chunk;
  int members [$];
  int participants;
  int link;
  int scale_seed;
  int count;
  logic format;
  int choice;

  for (int n = 0; n < chunks; n++) begin
    collective = random_collectives[$urandom_range(0, random_collectives.size() - 1)];
    tenant = model.coll_tenant[collective];
    choice = $urandom_range(0, 99);
    if (choice < 4)
      tenant = tenant % 6 + 1;
    grant($urandom_range(0, 3), tenant, collective, chunk, 60);
    if (chunk < 0) begin
      cycles($urandom_range(0, 10));
      continue;
    end

    void'(member_list(collective, members));
    members.shuffle();
    participants = model.coll_participants[collective];
    format = model.coll_format[collective];
    count = participants;
    if (tenant != model.coll_tenant[collective]) begin
      count = 1;
      stuck_chunks.push_back(chunk);
    end else if (choice >= 96 && participants > 1) begin
      count = participants - 1;
      stuck_chunks.push_back(chunk);
    end
    link = $urandom_range(0, 1) ? $urandom_range(0, 3) : -1;
    scale_seed = $urandom_range(0, 1000);
    for (int k = 0; k < count; k++)
      void'(send(link >= 0 ? link : $urandom_range(0, 3), collective, chunk, members[k],
                 link >= 0 ? random_data(format) : exact_data(format, scale_seed), $urandom_range(0, 3)));
    if ($urandom_range(0, 9) == 0) begin
      int stranger;
      stranger = 0;
      while (model.bitmap[collective][stranger] && stranger < 63)
        stranger++;
      if (!model.bitmap[collective][stranger])
        void'(send($urandom_range(0, 3), collective, chunk, stranger, random_data(format)));
    end
    cycles($urandom_range(0, 12));
  end
  clients_finished++;
endtask

task automatic random_round(int clients, int chunks);
  clients_finished = 0;
  for (int c = 0; c < clients; c++) begin
    fork
      random_client(chunks);
    join_none
  end
  while (clients_finished != clients)
    @(posedge clk);
  wait_quiet();
  check_state(32'h7e);

  // slots left open by stray tenants or missing contributions are aborted, then released
  foreach (stuck_chunks[k])
    abort_chunk(stuck_chunks[k]);
  cycles(60);
  wait_quiet();
  check_state(32'h7e);
  foreach (stuck_chunks[k])
    release_chunk(stuck_chunks[k]);
  stuck_chunks.delete();
  cycles(60);
  wait_quiet();
  check_state(32'h7e);
endtask

task automatic test_random();
  $display("random seed %0d", seed);
  ready_low_percent = 3;
  fork random_configure(); join
  fork random_round(6, 25); join

  // new quotas and enables between rounds
  for (int t = 1; t <= 6; t++)
    set_tenant(t, $urandom_range(1, 16), $urandom_range(4, 400));
  foreach (random_collectives[k])
    if ($urandom_range(0, 3) == 0)
      set_collective(random_collectives[k], !model.coll_enable[random_collectives[k]],
                     model.coll_pool[random_collectives[k]], model.coll_format[random_collectives[k]],
                     model.coll_tenant[random_collectives[k]], model.coll_participants[random_collectives[k]]);
  fork random_round(6, 25); join
  ready_low_percent = 0;
endtask
