# EQUIVALENCE
# $(call write_reference,top,sources,include folders,libraries,removed outputs,folder)
write_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix -I ,$(3)) \
  $(addprefix --remove-port ,$(5)) --findings $(6)/findings.txt -o $(6)/inputs/reference.v $(2) \
  > $(6)/reference.log 2>&1

# $(call write_job,folder,arguments of tools/equivalence_job.py)
write_job = python3 tools/equivalence_job.py --folder $(1) $(2)

# $(call prove,folder) runs the job from the folder's real path, since the checker refuses a path
# through a link. Its progress goes to the console and its findings to check.log.
prove = cd -P $(1) && eqcheck --config job.yaml
