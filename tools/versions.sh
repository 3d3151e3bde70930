#!/bin/sh
# ==============================================================================
# versions.sh  Versions of the tools that build the layout
# ==============================================================================

status=0

# Name, then the version as the tool prints it without its own name
version() {
    name=$1
    shift
    text=$("$@" 2>/dev/null | head -n 1 | sed "s/^$name //I; s/[[:space:]]*\$//")
    if [ -z "$text" ]; then
        text="missing"
        status=1
    fi
    printf '%-9s %s\n' "$name" "$text"
}

version gatesyn  gatesyn --version
version laypnr   laypnr --version
version openroad openroad -version

# The GDS merge runs the KLayout Python module of python3, which is not the
# version of the klayout application on the same machine
version klayout  python3 -c 'import klayout.db; print(klayout.db.__version__)'

exit $status
