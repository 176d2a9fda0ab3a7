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
