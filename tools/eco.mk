# ECO FRAGMENTS
# $(call synthesize_fragment,top,constraints,output folder,sources)
synthesize_fragment = gatesyn tools/fragment.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(3)/synthesis.log 2>&1
