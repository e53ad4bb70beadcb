==================================
Run 05: bench and mutants sign-off
==================================

``signoff run CONFIG --only lock,design,bench,mutants`` on both levels, with
the ten bench runs of this landing. The partition is tested where it stands,
in all four copies, by the top's bench.

==========  =====  ======  =====================================  ============================
Level       Lock   Bench   Mutants, all (bar 85%)                 Mutants, control (bar 70%)
==========  =====  ======  =====================================  ============================
top         pass   15/15   27 of 30 caught, 90%                   pass
partition   pass   pass    22 of 30 caught, 73% (pending)         pass
==========  =====  ======  =====================================  ============================

Before the tenth run and the four-port insecure case, the top stood at 25 of
30, with port 2's insecure flag inverted and a register file's BIST compare
bit stuck at 0 among the survivors. Both are caught now.

The partition's survivors are mostly in the BIST engine and collars, the idle
logic toward BIST, the hash queue's write pointer and a configuration-link
address bit. They need better tests, and stand in ``signoff/pending``. The
top's remaining survivors are a parser hold register that the next group
rewrites before use, a BIST chip enable stuck on during BIST (idle macro pins
only), a clock gate's test enable, and one key-fetch slot pointer that no
run yet fills with differing keys.

The top's mutant check took 912 s and the partition's 556 s with 6 cores each;
the bench alone takes about 112 s at the top.
