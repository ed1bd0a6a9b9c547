run,level,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lane_260,lane,,place,1.567,0.000,0.027,,,48874,die 264.48 x 264.60; 70% of the core after placement
lane_284,lane,,place,2.335,0.000,0.030,0.0995,,47496,die 283.68 x 283.50; kept
chip_heads_at_pads,chip,6,place (checks failed),-68.094,-676.724,-0.692,,,2462963,chains fed from the cnv_data pads; lane tpl_in[9] and rpt_clk unconstrained
chip_converter_heads,chip,6,place (checks failed),-1.883,-46.453,-0.548,,,2292997,chains start on converter registers; forwarded clock ideal at its pad
chip_forwarded_latency,chip,6,place,-0.443,-15.154,-2.577,,,2295501,forwarded clock latency from its own register and pad
chip_crossing_bounds,chip,6,place (floorplan check failed),-0.384,-10.679,-3.159,,,2296967,crossings into the core bounded by two core periods; cells left on lanes
chip_legalized,chip,6,place,-0.914,-24.498,-4.002,,,2287247,legal placement added; buffers of the global placement too weak
chip_repaired,chip,6,place,-0.767,-13.604,-3.069,,,2262617,design repair before legal placement
chip_setup_repair,chip,6,place,-0.917,-22.719,-3.019,,,2261376,setup repair; a scan link from clk_rpt to clk_cnv timed in func
chip_ranked_chains,chip,6,place,-0.420,-8.255,-2.848,,,2254268,chains ordered by clock domain; SRAM read into imm_tracker limits
chip_trk_centre,chip,6,place (floorplan check failed),-0.359,-15.042,-2.518,,,2251678,u_trk0 and u_trk1 side by side at the centre; not kept
chip_kit_sram_liberty,chip,6,place,-0.128,-0.545,-2.705,0.0993,,2248874,kit Liberty of SRAMs and pads; kept
