.PHONY: check-masks-m1

# MASKS OF METAL REVISION 1
# Every layer below the lowest changed metal or via must be that of release 1.1, and at least one
# layer must change. Both revisions are compared before the target fails on either.
check-masks-m1:
	@status=0; \
	for level in atsugi_fmc atsugi_fmc_revb; do \
		scripts/check_masks build/pnr/$$level/final.gds build/pnr/$${level}_m1/final.gds --expect-change \
			--out build/pnr/$${level}_m1/masks.txt || status=1; \
	done; \
	exit $$status
