# INSTALLED TOOLS
# Each tool must answer for its version, or the run stops here.
.PHONY: tool-check
tool-check:
	gatesyn --version
	laypnr --version
	poppy --version
	eqcheck --version
