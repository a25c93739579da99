Trial mapping of a doubled fix
==============================

The spare-cell plan was sized for the flag mask and a fix of twice its size
anywhere in the core, and review finding MECO-6 doubted the second half:
one grid cluster for about 1,000 um2 and two AOI21 a cluster. ``make
meco-trial`` (``meco/trial_double.py``) tests it on the guarded layout of
run eco-hold-missed-signoff and the patch of run meco-3. It builds a module
with two copies of the flag mask's logic and registers, anchors it where the
single fix is anchored or on nets of another region, and hands it to the
spare mapper (``meco/spare_map.py``) unchanged. The single copy gives back
meco-3's metal patch byte for byte.

The trial measures spare supply only. The second copy reads the first
copy's nets and drives the same eight flag flops, so its patch could not be
applied, and nothing was routed or timed.

Regions
-------

- Decoder: the committed anchors.
- Arbiter: the box of ``u_bank_arbiter``'s cells between their 10th and
  90th percentiles (x 185.1 to 211.4 um, y 50.2 to 69.1 um), the
  specification's arbiter region.
- Corner: the south-east corner of the standard-cell area (x 255 to 287 um,
  y 44 to 70 um), about 250 um from the decoder.

In the other regions the eight changed pins are data pins of flops drawn
from the box with a fixed seed, and the other inputs are nets driven inside
it. The reset keeps its committed tree nets, which already span the core.

Results
-------

All figures are from ``make meco-trial`` on the working build.

=================================== ============ ============ ============ ============
                                    single fix   doubled,     doubled,     doubled,
                                    (meco-3)     decoder      arbiter      corner
=================================== ============ ============ ============ ============
mapped                              yes          yes          yes          yes
NAND2 / INV / NOR2 / OAI21 / AOI21  32/20/12/10/9 64/40/24/20/18 same      same
spare flops on ``u_cg_cfg``         8 of 16      16 of 16     16 of 16     16 of 16
clusters used                       12           28           41           40
distance from pull, mean / worst    11.6 / 50.1  25.8 / 112.6 49.4 / 224.0 59.9 / 283.0
cells beyond 80 um of the pins      0            12           81           133
=================================== ============ ============ ============ ============

Distances are in um. In the arbiter and corner trials the registers stay on
``u_cg_cfg``, as the committed patch has them, so the flops come from the
decoder's dense clusters 190 to 250 um away. A fix of the arbiter's own
state would need flops on a gate that clocks it. With the registers on
``u_cg_rob``, as finding MECO-7 asks for gather state, the mapper stops in
both regions::

    spare_map: FAIL no free spare is left for ('register', 'trial_mask_q[0]')
    short of: flop u_cg_rob.u_icg (16 needed, 13 free)

Findings
--------

- Gates are not the limit. The mapping uses 18 AOI21 for the doubled fix,
  not the 48 that the review feared, because the mapper maps each copy to 9.
  NAND2 runs longest: 64 are needed and 52 lie within 80 um of the decoder,
  34 of the arbiter and 16 of the corner.
- Spare flops are the limit. ``u_cg_cfg`` has 16, all used by the doubled
  fix at the decoder. No other root gate has 16 (``u_cg_rob`` 13,
  ``u_cg_writer`` 12, ``u_cg_cand`` 11, ``u_cg_input`` 10, ``u_cg_gather``
  none by plan), so a doubled fix elsewhere maps only with its registers on
  the decoder's gate, far from its logic.
- The specification's claim of 16 flops within about 70 um was wrong.
  Within 80 um of the arbiter there are 17 spare flops over three gates, 9
  of them on ``u_cg_rob``, and 8 in the corner. The specification now gives
  these figures.
- The mapper has no distance limit and takes the nearest free spare
  anywhere, so a far fix shows up as distance and slack, not as a stop.
- The trial found that the mapper took an anchor on a net that the layout
  lacks without a word. It now stops on one (commit 91c0ab6), and its
  output for meco-3's anchors is unchanged.

The plan's flop count per gate is the open point. A next base that is meant
to carry a doubled fix outside the decoder needs at least 16 spare flops on
the gate that clocks that region, ``u_cg_rob`` for the arbiter and the
gather state.
