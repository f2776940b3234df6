# Metal gaps over the whole die, run by sign-off's drc as one of the project's own decks.
#
# The kit's spacing rules on M1 to M3 start at 18 nm: 18 nm between two edges longer than
# 36 nm (M1.S.1, M2.S.1, M3.S.1) and more where an edge is shorter (the .S.2 to .S.5 rules),
# so a gap under 18 nm breaks a rule whatever the edges' lengths. M4 and M5 allow no gap under
# 24 nm in any direction (.S.1 vertical, .S.2 horizontal), M6 and M7 none under 32 nm. Each
# rule below marks every gap under its metal's floor between any two edges, short ones too, in
# Euclidean distance, within a polygon (a notch) as well as between polygons, over the whole
# stream with the cells' layout merged in. The flow's deck for the kit leaves a gap under
# 18 nm out of M1.S.1 to M3.S.5 as soon as it touches an edge of 36 nm or less, and sign-off
# reads it on a sample of a large die's windows; this deck reads the whole stream at once.
#
# Rules, by the kit's GDS layer numbers: M1.GAP to M7.GAP.

source($input, $top_cell)
report("Metal gaps under each metal's smallest spacing", $report)
flat

# A stream without M1 or M2 is not a routed block: the deck stops, and the check with it.
[["M1", 19], ["M2", 20]].each do |name, layer|
  input(layer, 0).is_empty? && raise("#{name} is empty: not a routed block")
end

[
  ["M1", 19, 18, "M1.S.1 to M1.S.5"],
  ["M2", 20, 18, "M2.S.1 to M2.S.5"],
  ["M3", 30, 18, "M3.S.1 to M3.S.5"],
  ["M4", 40, 24, "M4.S.1, M4.S.2"],
  ["M5", 50, 24, "M5.S.1, M5.S.2"],
  ["M6", 60, 32, "M6.S.1, M6.S.2"],
  ["M7", 70, 32, "M7.S.1, M7.S.2"],
].each do |name, layer, floor, rules|
  metal = input(layer, 0)
  metal.space(floor.nm, euclidian).output("#{name}.GAP",
    "#{name}: a gap under #{floor} nm between any two edges (#{rules})")
end
