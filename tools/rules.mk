# the tools' make files, in the order the project Makefile needs them
# The layout flow's own configuration includes tools.mk alone.
include tools/tools.mk
include tools/checks.mk
include tools/eqcheck.mk
include tools/power.mk
