Faults found at the tile's ports
================================

Simulation of the tile at its ports against the specification found five
faults in the RTL: two in the halo receivers, one in the register ring's
framing at a ring reset, one in the status of a sweep that a held request
follows, and one in the crossing of STATUS to the ring clock. Each now has a
scenario in the top-level bench that fails on the RTL of e9b21c3 and passes
on fbb0b8b. Sign-off takes at most twelve bench runs, so each scenario runs
after an existing test in the same simulation (``+then=NAME``), and each
also runs alone as ``+test=NAME``.

Scenarios before and after
--------------------------

==============  ===========  ==============================================================  ======
Scenario        Run          On the RTL of e9b21c3                                           After
==============  ===========  ==============================================================  ======
planes_held     ring         assertion in ``lbm_halo_relay_fifo.sv`` (g_relay[5]), the       pass
                             relay queue takes a third value
planes_late     disabled     25 credits returned for a pool of 24, flit 83 of the s side     pass
                             wrong, 58 of 3,072 records of the second sweep differ
halo_eager      halo_skew    assertion in ``lbm_halo_rx_row.sv`` (spill queue full), also    pass
                             with the plane-count mend alone
ring_release    ring         8 failed checks, such as ``ring_out word 80ff0001 at ring       pass
                             edge 5 after the release, expected none``
held_error      axi_error    8 failed checks, such as ``STATUS 00000002 at the end,          pass
                             expected done and error`` and the held sweep running
status_word     ring         2 failed checks, ``STATUS read 10 of 40 is 00000007 after       pass
                             00000001`` (busy, done and error in one word)
==============  ===========  ==============================================================  ======

The ``halo_eager`` scenario draws the south neighbor's cycles at random. Its
seed (2) fails on the RTL of e9b21c3, and seeds 1, 4 and 5 pass there, so
the scenario alone is a weak guard. The spill depth rests on the exhaustive
search of ``scripts/halo_spill_search.cpp``, which the test suite runs: it
passes at four flits a side and fails at three. The search models the port
schedule of the Receiver section, not the RTL.

The ``status_word`` scenario catches a word in which busy is still set with
done and error. A simulation without delays cannot split two synchronizers
that see one change, so no scenario shows the bitwise mix of done and error
that the old scheme allowed. The toggle handshake removes it by
construction, and sign-off's crossing check, which has not run on a routed
top with it, is the check that applies.

Mends
-----

- The halo unit keeps the previous sweep's plane count, and every receive
  and free walk of the row and column receivers uses the count of the sweep
  that it is in (88fa942, +12 flops).
- The spill queues hold four flits on every side, and the write grant ranks
  four sides fullest queue first. The Receiver section gives the derivation
  (5b0f158, +388 flops).
- The register ring frames words through a ring reset and takes a packet
  only if its header came at the third ring edge after the release or later
  (7f105bf).
- An error end withdraws a held request and shows done with error, and error
  stays set until the next request is accepted (f27f323).
- STATUS crosses to the ring clock as one word under a toggle handshake,
  with busy formed from the request and sweep flags, so a read shows one
  core cycle's state and lags the core by up to seven ring cycles (16a9e22).

The whole bench, ``signoff run signoff/lbm_tile.toml --only
lock,design,bench`` at fbb0b8b, passes 20 of 20 items, and its runs took 68
seconds together on a loaded machine, over the 40 seconds that sign-off
advises, so gate-level simulation and the mutation check take longer. The
halo unit bench passes its 5 runs.

Error end around a queued start
-------------------------------

The mend of f27f323 covered a request that was already pending when the
sweep ended. A host that queues sweep B clears start during sweep A, writes
B's configuration and sets start again, and A can end in error anywhere in
that sequence. When A ended while start was low, done and error were set,
the start that followed was accepted in the next cycle, and the accept
cleared both, so B ran on A's incomplete output and no STATUS read showed
the error. When A ended just before the clearing reached the core, the
fall cleared done and the next rise was taken in the same way.

The sweep controller now refuses the first start rise after an error end
and sets done again, unless the end withdrew a pending request (5ebd8f5,
one flop). The core cannot tell a clearing that the host made after reading
the error from one made before the end, so a host that read the error
first also sees one refused start (the specification's Sweep sequencing
section).

==============  ===========  ==============================================================  ======
Scenario        Run          On the RTL of c684f9f                                           After
==============  ===========  ==============================================================  ======
queued_error    axi_error    round 1 (error response after the clearing): sweep B starts     pass
                             and the read order fails, 41 failed checks
==============  ===========  ==============================================================  ======

The scenario's four rounds put the error response after the clearing or
40, 160 and 640 cycles before it, and a STATUS read after the clearing
records the order. Rounds 1 and 2 ended after the core saw start fall
(0x01 after the clearing) and rounds 3 and 4 before it (0x04), and the run
fails unless both orders occur. The error tests that start again after an
error (axi_error, link, status_word) now expect the refused start. The whole
bench (``signoff run signoff/lbm_tile.toml --only bench``) passes 20 of 20
items at 5ebd8f5, and the four-state reset simulation passes on it. The top
has not been laid out with this change.
