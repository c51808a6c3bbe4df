R34: release 1.4 rebuilt on a new machine
=========================================

``make signoff THREADS=8`` ran on commit ``8b74c2a`` (release 1.4's commit
``e8a1955`` with the release record and documents on top) in a fresh
clone whose build folder began empty, on a machine that had none of the
earlier builds. It ended with exit status 0 after 2 h 0 min (15 cores).

- SIGNOFF PASS for the tile (27 checks) and the cluster (29). The lock
  check was not applicable in that clone, which has no lock beside it;
  every other check's verdict equals run R33's.
- Every figure that sign-off printed for either level equals the record of
  run R33 in ``runs/signoff.csv`` (compared by script, figure by figure,
  to a relative 0.1%): setup +16.5 / +115.1 ps, hold +8.3 / +5.8 ps, cell
  area 1,870.7 / 2,810.9 um2, 14.401 G ops/s among them.
- The cluster's ECO stage took back the same 1,097 of 1,827 hold cells and
  settled at pass 2 with the setup bound at +46.1 ps, the hold bound at
  +5.8 ps and sign-off's hold at +5.7 ps, as in R33.
- The own checks passed with R33's figures: scan shift (10 chains), reset
  (no unknown edge), stalled power 7.09% SS and 3.93% TT, stall latency 2
  edges, flat timing +64.4 ps setup at SS and +5.5 ps hold at FF,
  crosstalk +29.0 ps setup and +5.2 / +5.7 ps hold, step-domain skew
  45.9 ps at SS and 26.5 ps at FF, layout figures, spares at both levels.

The release bars, ``make views`` and ``make power-baseline`` were not run
again. ``.ci/run`` passed on the same commit in a clean clone with an
empty HOME, in 19 min.
