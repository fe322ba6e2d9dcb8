#!/bin/bash
# Each stamp holds its input's checksum and is rewritten only when the checksum changes. Stages depend on
# the stamps, so a new checkout redoes a stage only when the content of one of its inputs has changed.
set -euo pipefail

stamp_dir=$1
shift

write_stamp() {
    local stamp=$stamp_dir/$1
    local sum=$2
    if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
        mkdir -p "$(dirname "$stamp")"
        echo "$sum" > "$stamp"
    fi
}

# files, and settings given as name=value text
for input in "$@"; do
    case $input in
        settings/*=*)
            write_stamp "${input%%=*}" "$(printf '%s' "${input#*=}" | sha256sum | cut -d' ' -f1)"
            ;;
        *)
            write_stamp "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
            ;;
    esac
done
