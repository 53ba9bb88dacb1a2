Release 1.0
===========

Release 1.0 is the commit tagged v1.0 on main. Its flow and check inputs are
those of commit 91138a1, at which run r33 ran ``make signoff`` from an empty
build folder (runs/r33.rst); the commits after 91138a1 change only
README.md, doc/ and runs/.

The release bars
----------------

``signoff run signoff/fossano_onu.toml --release -j 12 --out
build/signoff_release`` ran on r33's build, in r33's clone at 91138a1, once
``make signoff`` had ended (35 minutes on 12 cores). Its verdict:

    SIGNOFF PASS fossano_onu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside the 28 checks of the recorded run, the release bars add goals (2 of 2:
the upstream words a cycle and the die area) and record (21 of 21: the
figures of runs/signoff.csv against the run). The lines of the run are in
runs/r33/release.txt.

What the release does not close
-------------------------------

* The router's peak memory, 46.4 GB against the 40 GB target (signoff/pending,
  run_time); ``make signoff`` exits 1 on scripts/stage_times.py for it.
* The other rows of signoff/pending: eco_access, mutant_survivors and
  scan_port_net, each with its figure and cause.
* The run was stopped twice before its tree stage was settled, and the stages
  up to global placement ran at 4f8ac81 with the same inputs (runs/r33.rst).
