#!/bin/sh
# ==============================================================================
# versions.sh  Versions of the tools that build the layout
# ==============================================================================
# With --by-step each line starts with the step instead of the tool, so that
# files outside tools/ can record the versions without naming the tools.

by_step=0
[ "$1" = "--by-step" ] && by_step=1
status=0

# Name or step, then the version as the tool prints it without its own name
version() {
    name=$1
    step=$2
    shift 2
    text=$("$@" 2>/dev/null | head -n 1 | sed "s/^$name //I; s/[[:space:]]*\$//")
    if [ -z "$text" ]; then
        text="missing"
        status=1
    fi
    [ $by_step = 1 ] && name=$step
    printf '%-9s %s\n' "$name" "$text"
}

version gatesyn  synthesis gatesyn --version
version laypnr   layout    laypnr --version
version openroad pictures  openroad -version

# The GDS merge runs the KLayout Python module of python3, which is not the
# version of the klayout application on the same machine
version klayout  merge     python3 -c 'import klayout.db; print(klayout.db.__version__)'

exit $status
