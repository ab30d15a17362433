// ----------------------------------------------------------------------
// lemmas.svh    Lemmas for the k-induction survivor proofs
// ----------------------------------------------------------------------
// Included in proof_top when LEMMAS is defined (prove_survivor.sh -k).
// Each lemma is an assertion, proved together with the ports, so a
// false lemma fails the proof and can't make it pass. They state how the
// two copies pair up (registers equal, those without a reset only where
// they are read) and four facts of the reference slice: the held read
// register holds the word at the read port, a read never meets a
// stalled held register, the heads fill from the bottom within the
// committed limit, and a class's occupancy is its readable count plus
// the write in flight.

`define PAIR(x) (u_gold.x == u_mutant.x)

  always_comb begin
    if (edges == 2'd3) begin
      assert (`PAIR(slice_rst_n));
      assert (`PAIR(write_pending));
      assert (`PAIR(read_valid));
      for (int c = 0; c < CLASSES; c++) begin
        assert (`PAIR(write_pointer[c]));
        assert (`PAIR(read_pointer[c]));
        assert (`PAIR(readable[c]));
        assert (`PAIR(occupancy[c]));
        assert (`PAIR(u_regs.threshold[c]));
      end
      assert (`PAIR(u_regs.drop2_count));
      assert (`PAIR(u_regs.drop3_count));
      assert (`PAIR(u_regs.sec_count));
      assert (`PAIR(u_regs.ded_count));
`ifdef FAILOVER
      assert (`PAIR(u_regs.redirect_count));
`endif
      assert (`PAIR(u_dequeue.held_valid));
      assert (`PAIR(u_dequeue.place_valid));
      assert (`PAIR(u_dequeue.single_event));
      assert (`PAIR(u_dequeue.double_event));

      if (u_gold.write_pending)
        assert (`PAIR(write_addr));
      if (u_gold.read_valid)
        assert (`PAIR(read_class));
      for (int j = 0; j < PREFETCH_DEPTH + 1; j++)
        if (u_gold.u_dequeue.place_valid[j])
          assert (`PAIR(u_dequeue.place_desc[j]));
      if (u_gold.u_dequeue.held_valid) begin
        assert (`PAIR(u_dequeue.held_code));
        assert (`PAIR(u_dequeue.held_syndrome));
      end
      if (u_gold.u_dequeue.held_valid || u_gold.read_valid)
        assert (`PAIR(read_data));

      if (u_gold.u_dequeue.held_valid && !u_gold.read_valid) begin
        assert (u_gold.u_dequeue.held_code == u_gold.read_data);
        assert (u_gold.u_dequeue.held_syndrome == u_gold.u_dequeue.read_syndrome);
      end
      if (u_gold.read_valid)
        assert (!u_gold.u_dequeue.held_valid || u_gold.u_dequeue.held_leaves);
      for (int j = 1; j < PREFETCH_DEPTH + 1; j++)
        assert (!u_gold.u_dequeue.place_valid[j] || u_gold.u_dequeue.place_valid[j-1]);
      assert (u_gold.u_dequeue.committed <= 3'(COMMIT_LIMIT));
      for (int c = 0; c < CLASSES; c++)
        assert (u_gold.occupancy[c] == 5'(u_gold.readable[c] + 5'(u_gold.arrive_class[c])));
    end
  end

`undef PAIR
