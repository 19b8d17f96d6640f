# Port budgets of the partitions (ps)
#
# Every path across a partition edge runs flop, pin, top wire, pin, flop.
# At 1 GHz we share the core period out like this:
#
#   period                                           1000
#   setup uncertainty                                 -30
#   clock OCV between two partition trees             -40  (they share only the root)
#   launch: clock to Q and buffer to the output pin  -200  partition's output share
#   capture: input pin through buffer to D, setup    -200  partition's input share
#   top wire, repeaters and top logic                 530  top's share
#
# So at a partition pin an input arrives 200 + 530 + 40 = 770 ps after the
# clock, and an output must leave 770 ps before the next edge.
#
# The ring link has 4 ns, so each partition keeps 1000 ps inside on its ring
# pins, ring reset included: 4000 - 120 - 1000 = 2880 ps outside. The core
# reset fans out to every core flop of the partition (about 9,000 in a slice),
# so it gets 600 ps inside for its buffer tree: 1000 - 30 - 600 = 370 ps
# outside, which leaves the top 330 ps after clock OCV for the synchronizer's
# clock to Q, the scan mode bypass mux and up to 400 um of wire.

# The slice's slot registers load straight from the fill_ pins, so those pins carry the slot
# decode and the wire across the bank channel as well. The top drives them from its own spine
# flops, one set for each slice, placed in the spine beside that slice. The farthest fill_ pin
# is then at most the slice's edge and the spine's width away, 190 + 12 = 202 um, or 73 ps
# buffered (145 ps for the 400 um from XTA to the south slices). The pin therefore sees
#
#   clock OCV between the two trees                     40
#   spine flop clock to output                         100  x 1.05
#   wire to the farthest slice pin                      73  x 1.05
#   arrival at the fill_ pins                          222  -> 230
#
# and the slice keeps 1000 - 30 - 230 = 740 ps for the decode, the wire and setup, which is
# (740 - 37) / 1.05 = 670 ps of logic and wire. With the top's 73 ps that comes to 743 of
# the 750 ps a stage has across partitions.

# XTA's host pins go straight to the engine's north edge, where the port has
# 400 ps outside. We give the top 100 ps for its port buffer and the short
# wire, so an XTA host pin sees 500 ps and keeps 470 ps inside.
#
# In scan shift the top's ports have 3000 ps outside (30% of 10 ns) and we
# allow 1000 ps for the top's wire, so every partition pin sees 4000 ps.
#
# Minimum delays are 0: the neighbour's clock to Q and wire are taken as free,
# so each partition fixes hold at its own pins.

set core_port_delay 770
set fill_port_delay 230
set host_port_delay 500
set ring_port_delay 2880
set core_reset_delay 370
set ring_reset_delay 2880
set shift_port_delay 4000

# Crossings between ring_clk and core_clk are bounded to one core period.
set crossing_bound 1000
