# The whole sign-off: both levels from a clean checkout to GDS, the sign-off
# command at each level, then the project's own checks. It runs outside CI.
SIGNOFF_ARGS :=

.PHONY: signoff signoff-slice signoff-top own-checks

# The top's sign-off reads the slice's power from the slice's own run, so the
# levels run in order, and each runs whatever the one before gave.
signoff:
	@status=0; for target in signoff-slice signoff-top own-checks; do \
	  $(MAKE) --no-print-directory -k $$target || status=1; done; exit $$status

signoff-slice: $(slice)/6_final.odb $(slice)/6_final.gds abstract-slice
	signoff run signoff/periyar_slice.toml $(SIGNOFF_ARGS)

signoff-top: $(top)/6_final.odb $(top)/6_final.gds
	signoff run signoff/periyar_top.toml $(SIGNOFF_ARGS)

own-checks: flat-timing plan-targets scan-flush-slice scan-flush-top reset-x reset-x-slice reset-x-netlist ir-sum
