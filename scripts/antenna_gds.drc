# Process antenna check of a level's GDS, with the metal and gates inside
# its macros (partitions and SRAMs) and its cells.
#
# For each layer from li1 to met5, the nets are formed from that layer and
# every layer below it, as they stand when that layer is etched, so a driver's
# or a diode's diffusion counts only where the metal up to that layer joins it.
# A metal's side area (perimeter times the technology LEF's THICKNESS) and a
# cut's area are set against the gate area of the net (poly over diffusion),
# and the limit is the technology LEF's ANTENNADIFFSIDEAREARATIO or
# ANTENNADIFFAREARATIO table at the net's diffusion area. The table is held
# at its last value beyond its last point.
#
#   klayout -b -r scripts/antenna_gds.drc -rd input=GDS -rd topcell=NAME -rd report=FILE [-rd threads=N]
#
# The report has one line for each layer ("layer met3: 2 nets over") and one
# for each gate shape of a net over the limit ("over met3 net 1 ratio 787.1
# limit 400.0 gate 0.126 diff 0.000 at x y", the net numbered within its
# layer), then "complete". A net is told apart by the extractor's cluster id
# and its figures, so a net inside a cell that is placed several times counts
# once. A report without its last line comes from a run that did not finish.

raise "antenna_gds: input, topcell and report must be given" unless $input && $topcell && $report
source($input, $topcell)
deep
threads(($threads || 4).to_i)

def mask(layer, datatype)
  input(layer, datatype)
end

diff = mask(65, 20)
poly = mask(66, 20)
gate = poly & diff
source_drain = diff - poly

# technology LEF: thickness (um) and diffusion-area tables
side_table = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
cut_table = [[0, 6], [0.0125, 6], [0.0225, 6.81], [22.5, 816]]
steps = [
  ["licon", mask(66, 44), nil, nil],
  ["li1", mask(67, 20), 0.1, [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]],
  ["mcon", mask(67, 44), nil, [[0, 3], [0.0125, 3], [0.0225, 3.405], [22.5, 408]]],
  ["met1", mask(68, 20), 0.35, side_table],
  ["via", mask(68, 44), nil, cut_table],
  ["met2", mask(69, 20), 0.35, side_table],
  ["via2", mask(69, 44), nil, cut_table],
  ["met3", mask(70, 20), 0.8, side_table],
  ["via3", mask(70, 44), nil, cut_table],
  ["met4", mask(71, 20), 0.8, side_table],
  ["via4", mask(71, 44), nil, cut_table],
  ["met5", mask(72, 20), 1.2, side_table],
]

# the table as an expression of the diffusion area d
def table_expression(table)
  expression = table[-1][1].to_s
  table.each_cons(2).to_a.reverse.each do |(x0, y0), (x1, y1)|
    slope = (y1 - y0).to_f / (x1 - x0)
    expression = "(d <= #{x1} ? #{y0} + (d - #{x0}) * #{slope} : #{expression})"
  end
  "(d <= #{table[0][0]} ? #{table[0][1]} : #{expression})"
end

connect(gate, poly)
previous = nil
File.open($report, "w") do |out|
  out.puts "antenna check of #{$input} (#{$topcell})"
  steps.each do |name, shapes, thickness, table|
    if previous
      connect(previous, shapes)
    else
      connect(poly, shapes)
      connect(source_drain, shapes)
    end
    previous = shapes
    next unless table
    measure = thickness ? "perimeter(m) * #{thickness}" : "area(m)"
    expression = "var d = area(s); var r = #{measure} / area; var l = #{table_expression(table)}; " \
      "put('ratio', r); put('limit', l); put('gate', area); put('diff', d); put('net', net.cluster_id); skip(r <= l)"
    over = evaluate_nets(gate, { "m" => shapes, "s" => source_drain }, expression)
    lines = []
    nets = {}
    over.data.each do |polygon|
      values = polygon.properties
      box = polygon.bbox
      key = [values["net"], values["ratio"], values["gate"], values["diff"]]
      nets[key] = nets.fetch(key, nets.size + 1)
      lines << format("over %s net %d ratio %.1f limit %.1f gate %.4f diff %.4f at %.3f %.3f",
        name, nets[key], values["ratio"], values["limit"], values["gate"], values["diff"],
        box.center.x * dbu, box.center.y * dbu)
    end
    out.puts "layer #{name}: #{nets.size} nets over"
    lines.sort.each { |line| out.puts line }
    out.flush
  end
  out.puts "complete"
end
