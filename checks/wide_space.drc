# Space beside wide metal, the kit's rules M1.e, M1.f, Mn.e and Mn.f on Metal1 to Metal5 and TM2.bR on TopMetal2,
# with the figures of the kit's rule table. The kit's deck checks each of these rules between a layer and that
# layer's own wide part, where the two layers' coincident edges shield every pair of facing edges, so that it reports
# no marker even for two 20 um TopMetal2 lines 2 um apart over 200 um. Here every edge is seen (transparent).
# A sign-off deck (decks.own): source($input, $top_cell), report(..., $report); items own/wide_space/RULE.
require 'json'

source($input, $top_cell)
report("space beside wide metal", $report)
deep

# the rule table that the kit's run_drc.py reads first, else its default
kit = File.join(ENV.fetch('PDK_ROOT'), 'ihp-sg13g2', 'libs.tech', 'klayout')
tables = [File.join(kit, 'python', 'sg13g2_pycell_lib', 'sg13g2_tech_mod.json'),
          File.join(kit, 'tech', 'drc', 'rule_decks', 'sg13g2_tech_default.json')]
table = tables.find { |path| File.file?(path) } or raise "no rule table of the kit in #{tables.join(', ')}"
rules = JSON.parse(File.read(table)).fetch('drc_rules')
figure = lambda { |key| Float(rules.fetch(key)) }

# rule, layer, prefix of its figures in the rule table, excluded layer
checks = [
  ['M1.e', [8, 0], 'M1_e', nil], ['M1.f', [8, 0], 'M1_f', nil],
  ['M2.e', [10, 0], 'Mn_e', nil], ['M2.f', [10, 0], 'Mn_f', nil],
  ['M3.e', [30, 0], 'Mn_e', nil], ['M3.f', [30, 0], 'Mn_f', nil],
  ['M4.e', [50, 0], 'Mn_e', nil], ['M4.f', [50, 0], 'Mn_f', nil],
  ['M5.e', [67, 0], 'Mn_e', nil], ['M5.f', [67, 0], 'Mn_f', nil],
  # not checked within inductor regions (IND, 27/0), as the kit's rule says
  ['TM2.bR', [134, 0], 'TM2_bR', [27, 0]],
]
checks.each do |name, layer, key, excluded|
  space = figure.call(key)
  width = figure.call(key + '_w')
  run = figure.call(key + '_cr')
  metal = input(*layer)
  metal = metal - input(*excluded) if excluded
  wide = metal.sized(-(width / 2).um).sized((width / 2).um)
  markers = metal.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
  # the two edge pairs of a gap between two wide lines make one marker
  markers.polygons.merged.output(name, "#{name}: min. space #{space} um beside a line wider than #{width} um over a parallel run of " \
                       "more than #{run} um")
  puts "wide_space: #{name} #{markers.polygons.merged.count} markers"
end
