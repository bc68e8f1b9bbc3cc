# SYNTHESIS
# $(call synthesize,level,design file,output folder[,partition timing view])
synthesize = gatesyn tools/synthesis.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(3)/synthesis.log 2>&1

# LAYOUT
# $(call lay_out,script,build folder,log)
lay_out = BUILD_DIR=$(2) laypnr -threads $(THREADS) -no_splash -exit -log $(3) $(1) > /dev/null 2>&1

# DATABASE SCRIPTS
# $(call run_database_script,script and its arguments,log)
run_database_script = openroad -python -exit $(1) > $(2) 2>&1
