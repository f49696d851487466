top-9 and top-10: the top aimed at the partitions' mean, on runs match-16 and renc-8
===================================================================================

Run top-8 aimed the top's registers at the latest register that the match
partition's timing model gives as its clock tree path, which put them about
100 ps after the match partitions' mean arrival, and the port budgets of
both levels count from the means. From commit cf21d8c each partition's view
step writes its registers' mean clock arrival beside the slow model, and
the top's clock script aims its registers at the match clock pins' arrival
plus that mean, and the encoder's mean 53 ps after the registers' mean.
Both runs are ``make final-bosna_acl`` with the partitions held as built
(the views of run match-16 and the encoder of run renc-8).

The logs of both runs went with the machine that ran them. The figures
below are those read from the flow's and sign-off's reports at the time;
the tool's own lines were not kept.

top-9
-----

The tree aimed the registers at 755.8 ps at SS (match clock pins 349.5 ps
and the partition's mean 406.3 ps), and the encoder's pin at 618.8 ps, which
puts its registers' mean at 812.9 ps. The detailed router reached zero
violations. The repair on the routed database ran with the flow of commit
a6e3fb4: its first round was kept; its second left the negative hold slack
at FF at -1,116 ps against -559 ps before it, and the check that commit adds
dropped it.

A partial sign-off, stopped in DRC, read:

- setup -6.9 ps at SS, request ports into the encoder;
- hold -3.0 ps at TT and -11.7 ps at FF;
- slew and capacitance met, the first run of the top without an
  electrical miss;
- clock slew 73.4 ps at TT on three bridge registers, whose tree buffer
  stood 86 um away, against the 60 ps limit.

Two causes were found in the database. The port-register clock delay of the
repair had put a buffer in front of the encoder's clock pin, since the
encoder is a register to the top's timer; partitions are now left out of it
(commit aee2ecd). The lone tree buffer was not split by the slew step,
which handles four or more registers; a buffer with fewer now moves to its
registers' centre (commit aee2ecd).

Flat timing on top-9 with runs match-16 and renc-8
(``scripts/flat_timing.sh``, all four match instances):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - top-8 on match-15
     - top-9 on match-16
   * - func SS, setup
     - -79.4 ps
     - -102.8 ps, encoder key to ``u_match1/key_q[64]``
   * - func SS, hold
     - -77.2 ps
     - met
   * - func FF, hold
     - -62.6 ps
     - -9.7 ps (TNS -99 ps)
   * - shift SS and FF, hold
     - -103.4 and -60.4 ps
     - met

The hold misses inside the match partitions went with run match-16. The
setup miss on the key grew because the levels' mean clock arrivals at SS
now stand at 836 ps for the encoder's registers, 758 to 774 ps for the
four match partitions and 725 ps for the top's: the key leaves the encoder
about 70 ps late against its capture in the match partitions. The encoder's
offset serves the request paths from the west pins, whose setup and hold
window is narrower than the spread of the corners, so the key and request
paths trade against each other on one offset.

top-10, at commit aee2ecd
-------------------------

Rebuilt from the clock tree. The slow-tree step split or moved 19 leaf
buffers, the detailed router went from 1,027 violations to zero in eight
rounds, and both repair rounds were kept (293 and 22 buffers), leaving the
flow's figures at -6.5 ps of setup at SS and -7.1 ps of hold at FF.

Sign-off on the partitions' views (``runs/signoff.csv`` holds its recorded
figures):

.. list-table::
   :header-rows: 1

   * - Check
     - top-8
     - top-10
   * - Setup at SS
     - -8.4 ps
     - -6.5 ps, ``u_match1/upd_busy`` to ``u_bridge.reply_error``, 10 endpoints
   * - Hold at TT and FF
     - -18.1 and -19.5 ps
     - -0.9 and -8.9 ps, request ports into the encoder, 82 endpoints
   * - Slew and capacitance
     - 2 pins over 320 ps
     - met (the check failed only on the pending row that this result retires)
   * - Clocks, port registers and slew
     - pass
     - pass, the bridge registers' clock slew mended
   * - DRC
     - 31 markers in 6 rules, inside the match partitions' GDS
     - open; the marker count was not kept
   * - Levels
     - match partition not signed off
     - match partition not signed off
   * - Power, cell area, wire length
     - 246.4 mW, 691 um2, 143,361 um
     - 246.8 mW, 669 um2, 145,407 um

Flat timing was not run on top-10, and the match partition's next run,
match-17 (commit aee2ecd, with the two-round repair and the port-register
delay), stopped in its final stage when the machine stopped: its first
repair round had delayed 28 port registers, taken the router from 466 to
259 violations and left setup at -29.2 ps at SS with hold met and 28 slew
and 2 capacitance misses.
