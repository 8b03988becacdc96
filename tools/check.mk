# Tool presence check

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is missing" >&2; exit 1; }; \
	done
	@echo "tools-check: $(TOOL_COMMANDS) found"
