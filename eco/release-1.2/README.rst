Release 1.2's frame count ECO
=============================

These files are release 1.2's functional ECO of the frame count on release
1.1's routed database, as they ran at commit 413a569 (``make eco-count``
there, record ``runs/release-1.2.rst``). They sit under ``eco/release-1.2``
with their paths at that commit (``count/`` was ``eco/count/``, the others
kept their folder). Since release 1.3 the frame count is in the RTL and the
flow lays the block out whole, so head neither builds nor tests these
files, and their paths and Makefile targets are those of 413a569. To run
them, check out 413a569.
