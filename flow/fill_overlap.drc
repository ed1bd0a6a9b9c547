# run as: klayout -b -r flow/fill_overlap.drc -rd input=GDS -rd topcell=NAME -rd report=LYRDB [-rd threads=N]
# The kit's MFil.c is a separation and does not see fill that overlaps drawn metal, so the overlap is checked here.
source($input, $topcell)
report("fill over drawn shapes", $report)
threads(($threads || 4).to_i)
deep

[[1, "AFil"], [5, "GFil"], [8, "M1Fil"], [10, "M2Fil"], [30, "M3Fil"], [50, "M4Fil"], [67, "M5Fil"], [126, "TM1Fil"], [134, "TM2Fil"]].each do |number, name|
  drawn = input(number, 0) + input(number, 2)
  filler = input(number, 22)
  drawn.and(filler).output("#{name}.overlap", "#{name}: fill overlaps drawn shapes of its layer")
end
puts("fill_overlap: done")
