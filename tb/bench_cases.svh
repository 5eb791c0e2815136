  // job record
  localparam int MAX_TILE = 2048;
  localparam int MAX_STEPS = 15;
  localparam int MAX_RESULT = 1024;
  localparam logic [63:0] FILLER = 64'hFFFF_FFF0_7F80_0001;

  logic [63:0] case_words [CASE_WORDS];
  int case_pointer;
  int job_count;
  int jobs_loaded;

  int job_k;
  int job_steps;
  logic [31:0] job_error;
  int tile_count [4];
  bit tile_empty_end [4];
  int tile_delay [4];
  logic [63:0] tile_entries [4][MAX_TILE];
  int partner_count [MAX_STEPS][4];
  logic [63:0] partner_entries [MAX_STEPS][4][256];
  int transmit_count [MAX_STEPS][4];
  logic [63:0] transmit_entries [MAX_STEPS][4][256];
  int result_count;
  logic [63:0] result_entries [MAX_RESULT];

  function automatic logic [63:0] next_word();
    next_word = case_words[case_pointer];
    case_pointer++;
  endfunction

  task automatic load_job();
    logic [63:0] word;
    if (jobs_loaded >= job_count) begin
      fail("case file has no job left");
      $finish;
    end
    word = next_word();
    job_k = int'(word[7:0]);
    job_steps = int'(word[11:8]);
    job_error = next_word() & 32'h1FF;
    for (int t = 0; t < 4; t++) begin
      word = next_word();
      tile_count[t] = int'(word[15:0]);
      tile_empty_end[t] = word[16];
      tile_delay[t] = int'(word[47:32]);
      for (int i = 0; i < tile_count[t]; i++)
        tile_entries[t][i] = next_word();
    end
    for (int s = 0; s < job_steps; s++)
      for (int slice = 0; slice < 4; slice++) begin
        partner_count[s][slice] = int'(next_word());
        for (int i = 0; i < partner_count[s][slice]; i++)
          partner_entries[s][slice][i] = next_word();
      end
    for (int s = 0; s < job_steps; s++)
      for (int slice = 0; slice < 4; slice++) begin
        transmit_count[s][slice] = int'(next_word());
        for (int i = 0; i < transmit_count[s][slice]; i++)
          transmit_entries[s][slice][i] = next_word();
      end
    result_count = int'(next_word());
    for (int i = 0; i < result_count; i++)
      result_entries[i] = next_word();
    jobs_loaded++;
  endtask

  function automatic logic [63:0] tile_beat_data(int t, int beat);
    if (beat < tile_count[t])
      return tile_entries[t][beat];
    return FILLER | 64'(t);
  endfunction

  // one beat of a partner list, two entries wide
  task automatic offer_partner_beat(int step, int slice, int beat);
    int count;
    int first;
    count = partner_count[step][slice];
    first = 2 * beat;
    nic_rx_valid = 1'b1;
    nic_rx_step = 4'(step);
    nic_rx_data = {FILLER, FILLER};
    if (count == 0) begin
      nic_rx_keep = 2'b00;
      nic_rx_last = 1'b1;
    end else begin
      nic_rx_data[63:0] = partner_entries[step][slice][first];
      nic_rx_keep = 2'b01;
      if (first + 1 < count) begin
        nic_rx_data[127:64] = partner_entries[step][slice][first + 1];
        nic_rx_keep = 2'b11;
      end
      nic_rx_last = first + 2 >= count;
    end
  endtask
