# TOOLS THE BUILD NEEDS
TOOLS_NEEDED := gatesyn laypnr poppy eqcheck

.PHONY: tools-check

tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1
