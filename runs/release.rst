Release 1.0
===========

Release 1.0 is the commit tagged v1.0 on main. Its flow and check inputs are
those of commit 91138a1, at which run r33 ran ``make signoff`` from an empty
build folder (runs/r33.rst); the commits after 91138a1 change only
README.md, doc/ and runs/.

The release bars
----------------

``signoff run signoff/fossano_onu.toml --release -j 12 --out
build/signoff_release`` was started on r33's build, in r33's clone at
91138a1, once ``make signoff`` had ended. Its verdict is not recorded at this
commit.
