# Floorplan settings of each variant of the block. RFDAC_VARIANT names the
# variant; without it the standard block is built. The outline, macro,
# pin, clock and check scripts take their figures from here and find the
# objects themselves by query. The plan gives the reasons (Floorplan, and
# Compact derivative).
set ::variant standard
if {[info exists ::env(RFDAC_VARIANT)] && $::env(RFDAC_VARIANT) ne ""} {
  set ::variant $::env(RFDAC_VARIANT)
}

# clk_dac's period in ps, which the constraints take as CLK_DAC_PERIOD_PS
set ::clk_dac_period_ps 941

# each lane's table macros, droop first, and the clock pins of each master
set ::macro_masters {fakeram_256x64 fakeram7_64x256}
set ::macro_clock_pins {fakeram_256x64 clk fakeram7_64x256 clk fakeregfile_64x64 {rclk wclk}}
# pitch of the supply grid's M7 straps
set ::m7_pitch 21.6
# whether a leaf that takes a macro clock pin is driven one size up
set ::macro_leaf_upsize 0
# masters with several instances a lane, which stand in two stacks
set ::lane_macro_count {}
set ::stacked_masters {}

switch -- $::variant {
  standard - fast {
    # outline sized from the synthesized area for this share of the core
    set ::outline_rule {utilization 0.50}
    # each SRAM against one side of its lane column, droop SRAMs above the
    # south strip, cell-error SRAMs under the north strip
    set ::sram_plan columns
    set ::sram_south_strip 10.8
    # lane output regions fill the north strip; the clk_dac trunk has a
    # buffer every 40 um up to the spine, which stands under the strip
    set ::lane_region_height 8.64
    # the core grid keeps this far from every SRAM, as the rows do
    set ::sram_grid_halo 2.0
    set ::trunk_rows {}
    set ::spine_offset -2.7
    # floorplan check: cells and macros against the core, in percent
    set ::utilization_range {45.0 60.0}
  }
  compact {
    # the largest 1.6:1 outline within this die area, in um2
    set ::outline_rule {die_area 23700.0}
    # Each lane's two SRAMs share an anchor: the first against the west RX
    # column and the last against the east one, the middle two against the
    # centre of the die. Droop SRAMs stand on the south edge of the core and
    # cell-error SRAMs under the north strip; the pin edges of each lane pair
    # face each other across the pair's logic. The droop band keeps a
    # channel at the centre for the clk_dac trunk, while the middle
    # cell-error SRAMs stand one x step apart there, so that their channels
    # are as wide as possible, and the trunk crosses them without a buffer.
    # Their width is off the x step, and abutting them left a 14 nm sliver
    # between their obstructions that broke metal spacing.
    set ::sram_plan anchors
    set ::sram_anchors {
      ie {west_rx MY}
      io {centre_west R0}
      qe {centre_east MY}
      qo {east_rx R0}
    }
    set ::centre_channel {fakeram_256x64 8.64 fakeram7_64x256 0.432}
    set ::sram_south_strip 0.0
    set ::utilization_range {58.0 70.0}
    # room on an SRAM's pin side, shared where two pin edges face each other
    set ::pin_edge_room 11.0
    # Lane output regions take only the top 16 rows, and the rows below them
    # are free for the error adders and the spine, which stands above the
    # cell-error SRAMs. The trunk's buffers stand in the centre channel of
    # the droop band and in the middle band.
    set ::lane_region_height 4.32
    # The core grid comes closer to the SRAMs than the rows, so that its M5
    # straps reach the first rail past each halo. At 2 um they stopped 18 nm
    # short of it, and the rail over a pair of cell-error SRAMs, fed only at
    # its ends, dropped 4.2% under the clk_dac spine.
    set ::sram_grid_halo 1.8
    set ::trunk_rows {3.0 52.0}
    set ::spine_offset 0.54
  }
  regfile {
    # the largest 1.6:1 outline within the derivative's die area, in um2
    set ::outline_rule {die_area 25120.0}
    # Droop SRAMs stand in the lane columns as in the standard block. Each
    # lane's four register files stand in two stacks of two under the north
    # strip, against the west and east sides of the lane column, with their
    # pin edges facing each other across the lane's logic: files 0 and 1
    # (cells 0 to 31) west, files 2 and 3 (cells 32 to 62) east.
    set ::macro_masters {fakeram_256x64 fakeregfile_64x64}
    set ::lane_macro_count {fakeregfile_64x64 4}
    set ::stacked_masters {fakeregfile_64x64}
    set ::sram_plan columns
    set ::sram_south_strip 10.8
    set ::pin_edge_room 11.0
    set ::lane_region_height 8.64
    set ::sram_grid_halo 2.0
    # The stacks meet back to back on every lane boundary, the die's centre
    # too, so the trunk's buffers stand in the droop band and the spine
    # above the stacks, in the north strip.
    set ::trunk_rows {3.0 43.0}
    set ::spine_offset 1.08
    # A register file draws as much from its clock pins as an SRAM, on a
    # sixth of the area, and with M7 straps 21.6 um apart the drop at a
    # stack reached 3.7% (VDD) and 4.1% (VSS).
    set ::m7_pitch 10.8
    # The files' clock pins stand up to 28 um from the nearest leaf
    # driver, which left 61.2 ps of clock slew at TT on such a leaf's
    # farthest flop, over the 60 ps limit.
    set ::macro_leaf_upsize 1
    set ::utilization_range {45.0 60.0}
  }
  default {
    error "unknown RFDAC_VARIANT $::variant: standard, compact, fast or regfile"
  }
}

# The 1.2 GHz speed grade keeps the standard block's floorplan (plan, Speed grade).
if {$::variant eq "fast"} {
  set ::clk_dac_period_ps 833
}
