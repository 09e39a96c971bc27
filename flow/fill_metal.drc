# Metal1 to Metal5 fill
#
# The kit's fill places 1 um squares 1.5 um apart and 3.5 um squares 2 um
# apart, so between the routes of the core it leaves Metal2 to Metal5 under
# the 25% that every 800 um window needs. This fill keeps only the filler
# rules' minimum of 0.42 um from metal and between shapes (0.6 um round the
# largest), with squares of 3, 2 and 1 um and bars of 1 x 5 um.

deep
threads($threads.to_i)

seal = input(39, 0)
inside = seal.holes
keep_out = input(26, 0).sized(1.0) + input(160, 0)

{ 8 => ["Metal1", :h], 10 => ["Metal2", :v], 30 => ["Metal3", :h], 50 => ["Metal4", :v], 67 => ["Metal5", :h] }.each do |number, (name, direction)|
  next if name != $layer
  metal = input(number, 0) + input(number, 2)
  area = inside - metal.sized(0.42) - input(number, 23) - input(number, 24) - keep_out

  # Bars of 1 x 5 um along the layer's routing direction fill the strips
  # between routes better than squares.
  bar = direction == :h ? [5.0, 1.0] : [1.0, 5.0]
  [[3.0, 3.0, 0.6], [2.0, 2.0, 0.42], [bar[0], bar[1], 0.42], [1.0, 1.0, 0.42]].each do |width, height, space|
    pattern = fill_pattern("#{name}_#{(width * 10).to_i}x#{(height * 10).to_i}_FILL_CELL")
    pattern.shape(number, 22, box(0.0, 0.0, width, height))
    area = area.fill_with_left(pattern, hstep(width + space), vstep(height + space), multi_origin)
  end
end
