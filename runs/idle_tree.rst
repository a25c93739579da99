Idle power and the free core clock tree
=======================================

At idle every root clock gate is closed, so the standard-cell power that is
left comes from the part of the ``core_clk`` tree above the gates, the
registers on it and leakage. Release 1.1's base drew 0.668 mW at idle (7.6 %
of full load). The hold-missed base of release 1.2 draws 0.818 mW (9.4 %),
within the 15 % limit, and the rise was not explained. We traced it with
``make idle-tree`` (``scripts/idle_tree.tcl``, ``scripts/idle_tree.py``),
which takes the idle run of the idle power check, reports its power by
instance with the check's corner and extraction, and walks the ``core_clk``
tree from its port down to the root gates.

Both layouts were read from the idle power check's own folder: the release
1.1 base (74,254 placed cells, the layout of runs record-1.1-base and
release-1.1) and the hold-missed base (73,148 placed cells, run
hold-missed-signoff at 6e7efff).

Where the power goes
--------------------

The idle check's power report, by group (TT, extracted wires):

============= =============== ================
group         release 1.1     hold-missed base
============= =============== ================
sequential    0.242 mW        0.242 mW
combinational 0.028 mW        0.037 mW
clock         0.398 mW        0.539 mW
idle total    0.668 mW        0.818 mW
============= =============== ================

The clock group holds all but 9 uW of the rise, and 120 uW of it is internal
power. ``make idle-tree`` puts it on the buffers above the root gates:

================================== ============ ================
free ``core_clk`` tree at idle     release 1.1  hold-missed base
================================== ============ ================
buffers that toggle                37           82
their dynamic power                181.1 uW     332.0 uW
buffers feeding only free flops    25, 91.1 uW  42, 149.7 uW
buffers feeding only other gates   2, 12.6 uW   15, 47.4 uW
free flops by buffer depth         109 at 9     39 at 10, 27 at 11, 43 at 12
root gates by buffer depth         1 to 4       2 to 4
flops below a root gate            5 to 7       6 to 7
================================== ============ ================

The 115 free flops are the configuration decoder's 87 ungated registers, the
FIFO's 16 read-side pointer and synchronizer flops, four reset synchronizer
flops, two flops of the gather hold count and the six root gates' enable
flops. Nine clock gates that synthesis made
in the decoder also hang on the free tree.

``fft_clk`` did not change (55 and 52 buffers toggling, 164 and 155 uW).

Cause
-----

- The tree builder balances every sink of ``core_clk``, so the free flops
  and the decoder's gates get the latency of the gated flops, which sit one
  root gate and five to seven buffers deeper. The free branch makes up the
  difference with chains of single-fanout buffers, and those chains toggle
  at idle.
- In the hold-missed base the gated flops sit one buffer level deeper than
  in release 1.1 (six levels below ``u_cg_gather``'s gate where release 1.1
  had five). The free flops followed, from depth 9 to depths 10 to 12.
- The tree builder also split the free flops into three groups with a delay
  chain each, where release 1.1 had one shared trunk for 109 of them. We
  read that split as the larger part of the rise, since one extra level on
  a shared trunk would add a few buffers, not 45.
- The spare flops joined the root gates' leaves (13 on ``u_cg_rob``, 11 on
  ``u_cg_cand``, 12 on ``u_cg_writer``, 10 on ``u_cg_input`` and 16 on
  ``u_cg_cfg``) and spread those trees over the spare grid. The extra level
  came with the spare cells' base, but we did not separate the spare flops'
  share from that of the changed placement. The spares-base layout (run
  spares-base, 7.9 %) no longer exists in the working build and was not
  traced.

Fix for the next base
---------------------

The delay that the free flops need can be built once, near the root, and
shared, so that only one chain toggles at idle. Two ways are open to the
flow: give the tree builder the free flops as one cluster, or build their
branch after the tree as one delay trunk and hang them on it, as the flow
already does for the SRAM clocks. The second is ours to script and keeps
the skew check's view. Going back to release 1.1's 37 buffers would save
about 150 uW at idle, back to about 7.6 %. Either way the base layout
changes, so it waits for the next base and its own sign-off. Moving the
decoder's registers behind ``u_cg_cfg`` would save more but changes the RTL,
which release 1.2 keeps as it is.

Not run
-------

- No fix was tried. The figures above are from the two committed layouts'
  idle check folders only.
- The tree trace counts buffers by their depth, not by their delay. The
  latencies themselves were not compared.
