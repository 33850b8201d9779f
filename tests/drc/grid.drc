# Supply grid rules over the whole die

source($input, $top_cell)
report("grid", $report)
deep

# Check each top grid layer
# The kit's deck measures these gaps by projection, so it misses a gap at a
# line end or a corner. They are measured here in every direction.
[["M8", 80], ["M9", 90]].each do |name, number|
  metal = input(number, 0)
  edges = metal.edges
  short = edges.with_length(nil, 80.nm)
  middle = edges.with_length(60.nm, 80.nm)
  long = edges.with_length(80.nm, nil)

  edges.without_length(40.nm, nil).output("#{name}.L.1", "#{name}.L.1: edge shorter than 40 nm")
  short.separation(long, 43.nm, euclidian).output("#{name}.S.2", "#{name}.S.2: gap under 43 nm between an edge under 80 nm and a longer one")
  short.space(46.nm, euclidian).output("#{name}.S.3", "#{name}.S.3: gap under 46 nm between edges under 80 nm")
  middle.separation(edges, 60.nm, euclidian).output("#{name}.S.4", "#{name}.S.4: gap under 60 nm at an edge of 60 to 80 nm")
end

# Find the supply shapes of M1 to M7
# Signals end at M7, so every M8 shape is a supply shape. Going down, a
# shape of a metal is a supply shape where a cut of the via layer above it
# joins it to a supply shape of the metal above. That finds the stacks,
# their pads, the SRAM pins they land on and the M2 and M1 rails, with the
# cells' own rails that merge with them.
supply = input(80, 0)
supplies = {}
[["M7", 70, 75], ["M6", 60, 65], ["M5", 50, 55], ["M4", 40, 45],
 ["M3", 30, 35], ["M2", 20, 25], ["M1", 19, 21]].each do |name, metal_number, via_number|
  supply = input(metal_number, 0).interacting(input(via_number, 0).interacting(supply))
  supplies[name] = supply
end

# Check spacing between supply shapes
# The kit's spacing rules of each layer, as its deck codes them, on supply
# shapes alone; spacing between a supply shape and a signal wire is the
# router checker's.
["M1", "M2", "M3"].each do |name|
  metal = supplies[name]
  metal.space(18.nm).polygons.not_interacting(metal.edges.with_length(0..36.nm)).output("#{name}.S.1", "#{name}.S.1: supply gap under 18 nm, both edges over 36 nm")
  metal.space(25.nm).polygons.not_interacting(metal.edges.with_length(36.nm..100.mm)).output("#{name}.S.2", "#{name}.S.2: supply gap under 25 nm, one edge over 36 nm")
  metal.space(27.nm).polygons.not_interacting(metal.edges.with_length(0..24.nm)).not_interacting(metal.edges.with_length(36.nm..100.mm)).output("#{name}.S.3", "#{name}.S.3: supply gap under 27 nm, edges of 24 to 36 nm")
  metal.space(31.nm).polygons.not_interacting(metal.edges.with_length(24.nm..100.mm)).output("#{name}.S.4-5", "#{name}.S.4-5: supply gap under 31 nm, edges up to 24 nm")
  long = metal.space(20.nm, projection).polygons.interacting(metal.edges.with_length(36.nm..100.mm))
  metal.space(20.nm, euclidian).polygons.not_interacting(long).output("#{name}.S.6", "#{name}.S.6: supply corner gap under 20 nm")
end

# M4 and M6 run east to west, M5 and M7 north to south
[["M4", 24, 0, 90], ["M5", 24, 90, 0], ["M6", 32, 0, 90], ["M7", 32, 90, 0]].each do |name, width, across, along|
  metal = supplies[name]
  metal.space(width.nm, projection).edges.with_angle(across).output("#{name}.S.1", "#{name}.S.1: supply gap under #{width} nm between tracks")
  line_ends = metal.space(40.nm, projection).edges.with_angle(along)
  line_ends.output("#{name}.S.2", "#{name}.S.2: supply gap under 40 nm along a track")
  metal.sized(0, 48.nm).space(40.nm, projection).edges.with_angle(along).not(line_ends).and(metal).output("#{name}.S.3", "#{name}.S.3: supply tips under 40 nm apart on adjacent tracks")
  metal.sized(0, 48.nm).notch(40.nm, projection).edges.with_angle(along).not(line_ends).and(metal).output("#{name}.S.4", "#{name}.S.4: supply tips under 40 nm apart on adjacent tracks, one shape")
  metal.space(25.nm, projection).edges.with_angle(across).with_length(0..44.nm).output("#{name}.S.5", "#{name}.S.5: supply run under 44 nm on adjacent tracks")
end
