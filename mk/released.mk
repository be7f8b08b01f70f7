.PHONY: check-released-gds

# RELEASED LAYOUTS
# The five levels of release 1.x must rebuild to the GDS files that run r10 signed off. The hash
# file must hold exactly one valid hash of each level and nothing else, so a truncated or edited
# copy fails as a differing layout does.
RELEASED_LEVELS := fmc_slice atsugi_fmc atsugi_fmc_revb atsugi_fmc_m1 atsugi_fmc_revb_m1
RELEASED_GDS_HASHES ?= runs/r10_gds.sha256

check-released-gds:
	@test -f $(RELEASED_GDS_HASHES) || { echo "check-released-gds: $(RELEASED_GDS_HASHES) is missing"; exit 1; }
	@status=0; matched=0; \
	lines=$$(grep -c . $(RELEASED_GDS_HASHES)); \
	if test $$lines -ne $(words $(RELEASED_LEVELS)); then \
		echo "$(RELEASED_GDS_HASHES) holds $$lines lines, not one for each of the $(words $(RELEASED_LEVELS)) levels"; \
		status=1; \
	fi; \
	for level in $(RELEASED_LEVELS); do \
		gds=build/pnr/$$level/final.gds; \
		expected=$$(awk -v gds=$$gds 'NF == 2 && $$2 == gds && length($$1) == 64 && $$1 !~ /[^0-9a-f]/ { print $$1 }' \
			$(RELEASED_GDS_HASHES)); \
		if test $$(echo "$$expected" | grep -c .) -ne 1; then \
			echo "$$level: FAIL, $(RELEASED_GDS_HASHES) holds no single valid hash of $$gds"; \
			status=1; \
		elif ! test -f $$gds; then \
			echo "$$level: FAIL, $$gds is missing"; \
			status=1; \
		else \
			actual=$$(sha256sum < $$gds | cut -c1-64); \
			if test "$$actual" = "$$expected"; then \
				echo "$$level: $$actual matches"; \
				matched=$$((matched + 1)); \
			else \
				echo "$$level: FAIL, $$gds has $$actual where $(RELEASED_GDS_HASHES) has $$expected"; \
				status=1; \
			fi; \
		fi; \
	done; \
	if test $$status -eq 0; then \
		echo "check-released-gds: every released GDS matches $(RELEASED_GDS_HASHES)"; \
	else \
		echo "check-released-gds: FAIL, $$matched of $(words $(RELEASED_LEVELS)) released GDS files match $(RELEASED_GDS_HASHES)"; \
	fi; \
	exit $$status
