# ============================================================================
# via_enclosure.drc : via enclosure on two opposite sides, whole die
# ============================================================================

source($input, $top_cell)
report("Via enclosure on two opposite sides", $report)
deep
threads(4)

# Enclosure strips
#
# Each side of a cut gets a strip as deep as the rule and as long as the
# side. A side is enclosed where its strip lies wholly inside the metal, so
# a metal end flush with the cut or short of it fails on that side, however
# short the metal's edge is. Each layer's least cut spacing exceeds the
# depth of its rules, so no strip reaches another cut.
def side_failures(cut, metal, depth, dx, dy)
  strips = cut.moved(dx * depth, dy * depth) - cut
  open = strips.interacting(strips - metal)
  cut.overlapping(open.moved(-dx * depth, -dy * depth))
end

def two_opposite_sides(cut, metal, depth)
  vertical = side_failures(cut, metal, depth, 0, 1) + side_failures(cut, metal, depth, 0, -1)
  horizontal = side_failures(cut, metal, depth, 1, 0) + side_failures(cut, metal, depth, -1, 0)
  vertical & horizontal
end

# Layers
m2 = input(20, 0)
v2 = input(25, 0)
m3 = input(30, 0)
v3 = input(35, 0)
m4 = input(40, 0)
v4 = input(45, 0)
m5 = input(50, 0)
v5 = input(55, 0)
m6 = input(60, 0)
v6 = input(65, 0)
m7 = input(70, 0)
v7 = input(75, 0)
m9 = input(90, 0)
v9 = input(95, 0)

# Rules
#
# V1's rule, which has a second depth where M1 overlaps the cut by 5 nm,
# and V8's, which sign-off counts among a stock block's faults, are not
# measured here.
two_opposite_sides(v2, m2, 5.nm).flatten.output("V2.M2.EN.1", "Enclosure of V2 by M2 on at least two opposite sides: 5 nm")
two_opposite_sides(v3, m3, 5.nm).flatten.output("V3.M3.EN.1", "Enclosure of V3 by M3 on at least two opposite sides: 5 nm")
two_opposite_sides(v3, m4, 11.nm).flatten.output("V3.M4.EN.2", "Enclosure of V3 by M4 on at least two opposite sides: 11 nm")
two_opposite_sides(v4, m4, 11.nm).flatten.output("V4.M4.EN.1", "Enclosure of V4 by M4 on at least two opposite sides: 11 nm")
two_opposite_sides(v5, m5, 11.nm).flatten.output("V5.M5.EN.1", "Enclosure of V5 by M5 on at least two opposite sides: 11 nm")
two_opposite_sides(v6, m6, 11.nm).flatten.output("V6.M6.EN.1", "Enclosure of V6 by M6 on at least two opposite sides: 11 nm")
two_opposite_sides(v7, m7, 11.nm).flatten.output("V7.M7.EN.1", "Enclosure of V7 by M7 on at least two opposite sides: 11 nm")
two_opposite_sides(v9, m9, 20.nm).flatten.output("V9.M9.EN.1", "Enclosure of V9 by M9 on at least two opposite sides: 20 nm")
