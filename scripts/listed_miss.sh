#!/usr/bin/env bash
# Listed-miss gate

# Pass a failed own check only where signoff/pending lists its key
key=$1
pending=${2:-signoff/pending}
if [ -z "$key" ] || [ ! -f "$pending" ]; then
    echo "listed_miss: usage: listed_miss.sh KEY [PENDING]" >&2
    exit 1
fi
row=$(grep -E "^${key}[[:space:]]" "$pending")
if [ -n "$row" ]; then
    echo "listed_miss: $key failed and is listed as open: ${row#"$key"}"
    exit 0
fi
echo "listed_miss: $key failed and signoff/pending does not list it"
exit 1
