# Supply grid rules over the whole die

source($input, $top_cell)
report("grid", $report)

# Check each grid layer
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
