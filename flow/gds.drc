# ============================================================================
# gds.drc   Metal fill of the chip by the kit's fill rules
# ============================================================================
#
# klayout -b -r flow/gds.drc -rd input=MERGED.gds -rd output=FILL.gds
# The output holds the fill alone, in the design's top cell.

source($input)
target($output)
deep
threads(8)

trans    = input(26, 0)
no_fill  = input(160, 0)
inside   = input(39, 0).holes

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# The kit's large square on one raster for the die where it fits, then
# squares of 2.0, 1.8 and 1.0 um at the kit's fill gap (MFil.b) in what
# is left, each piece on a raster of its own. The 1.8 um square is the
# largest that fits between the rails of an empty row (3.34 um less
# 0.425 um on each side), which keeps the standard-cell bands over the
# 25 % local density. The patterns take no margin, since the keepout
# already holds the kit's distance to the wires (MFil.c) and a margin
# would add to it. No square is under the kit's least fill width of 1.0 um
# (MFil.a1). Gaps of the large square are the kit's defaults, 1.5 um on
# Metal1 and Metal2, 2.0 um above.
narrow_gap = 0.6
[[8, 1.5], [10, 1.5], [30, 2.0], [50, 2.0], [67, 2.0]].each do |number, gap|
  metal   = input(number, 0) + input(number, 2)
  keepout = metal.sized(0.425) + input(number, 22).sized(0.425) + trans.sized(1.0) + trans +
            input(number, 23) + input(number, 24) + no_fill
  large   = 2.0 + gap
  left    = inside - keepout
  sizes   = [[large, gap, false], [2.0, narrow_gap, true], [1.8, narrow_gap, true], [1.0, narrow_gap, true]]
  sizes.each do |size, space, own_raster|
    pattern = fill_pattern("fill_#{number}_#{size}").shape(number, 22, box(0.0, 0.0, size, size))
    if own_raster
      left = left.fill_with_left(pattern, hstep(size + space), vstep(size + space), auto_origin)
    else
      left = left.fill_with_left(pattern, hstep(size + space), vstep(size + space))
    end
  end
end

# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

# 3.05 um rather than the rule's 3.0, as the kit's own script keeps.
[126, 134].each do |number|
  metal   = input(number, 0) + input(number, 2)
  keepout = metal.sized(3.0) + input(number, 22) + trans.sized(4.9) + trans +
            input(number, 23) + input(number, 24) + no_fill
  pattern = fill_pattern("fill_#{number}").shape(number, 22, box(0.0, 0.0, 5.0, 10.0))
  (inside - keepout).fill(pattern, hstep(5.0 + 3.05), vstep(10.0 + 3.05))
end
