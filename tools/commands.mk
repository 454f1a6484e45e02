# The implementation tools' commands, which CI looks for before the test command runs.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tool-commands

tool-commands:
	@echo $(TOOL_COMMANDS)
