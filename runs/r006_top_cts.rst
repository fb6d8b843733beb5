R006: the top's clock tree, first try
=====================================

The top ran from the routed lane's views to its clock tree stage and
stopped there, in hold repair, on ``RSZ-0060 Max buffer count reached``
after 7,670 hold buffers.

The trunk and H-tree (``flow/leery_dla/clock.tcl``) brought the clock to the
lane pins at 420 ps at SS, placement parasitics. With the lanes' own 217 ps
the lane registers sit at 637 ps, over the 595 ps insertion target, and the
top's share is 120 ps over its 300 ps budget. The first trunk segment alone
took 165 ps before the first buffer moved to the pin, and each further
100 um of trunk costs about 45 ps with BUFx16f on M5-like wire.

The top's registers came out at 691 ps, 54 ps after the lanes, so no delay
buffer went in front of their tap. Hold then failed by up to 193 ps on shift
paths into ``u_egress.g_slot[N]`` flops, whose gated clock trees the tree
builder built apart from the tap's and did not balance against it.

Next: wider and higher trunk wires (a non-default rule on M6 and M7) to bring
the lane pins under 300 ps, the gated branches balanced with the tap's tree,
and hold repaired only after both are within the skew target.
