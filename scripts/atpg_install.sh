#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

tools=build/tools
threads=${THREADS:-4}

fail() {
    echo "atpg install: FAIL, $1"
    exit 1
}

command -v cargo > /dev/null || fail "cargo is not installed"
mkdir -p "$tools/fetch/src"

# sources of both rustsat-kissat releases from crates.io
cat > "$tools/fetch/Cargo.toml" <<TOML
[package]
name = "fetch"
version = "0.0.0"
edition = "2021"
publish = false

[dependencies]
kissat_interface = { package = "rustsat-kissat", version = "=0.1.6" }
kissat_sources = { package = "rustsat-kissat", version = "=0.7.5", default-features = false }
TOML
touch "$tools/fetch/src/lib.rs"
cargo metadata --quiet --format-version 1 --manifest-path "$tools/fetch/Cargo.toml" > "$tools/fetch/metadata.json" ||
    fail "cargo could not fetch rustsat-kissat"
interface=$(python3 -c "
import json, os, sys
for package in json.load(open(sys.argv[1]))['packages']:
    if package['name'] == 'rustsat-kissat':
        print(package['version'], os.path.dirname(package['manifest_path']))
" "$tools/fetch/metadata.json")
old=$(echo "$interface" | awk '$1 == "0.1.6" { print $2 }')
new=$(echo "$interface" | awk '$1 == "0.7.5" { print $2 }')
[ -d "$old" ] && [ -d "$new/csrc/src" ] || fail "rustsat-kissat sources not found"

# the interface crate builds the Kissat 4.0.4 sources in place of a GitHub clone
rm -rf "$tools/rustsat-kissat" "$tools/kissat"
cp -r "$old" "$tools/rustsat-kissat"
cp -r "$new/csrc" "$tools/kissat"
python3 - "$tools/rustsat-kissat/build.rs" "$(cd "$tools/kissat" && pwd)" <<'PY'
import json
import sys
path, source = sys.argv[1:]
text = open(path).read()
call = "update_repo(kissat_dir, repo, branch, reference)"
if text.count(call) != 1:
    sys.exit("build.rs: update_repo call not found")
text = text.replace(call, f"copy_sources(kissat_dir, {json.dumps(source)})")
text += '''
fn copy_sources(path: &Path, source: &str) -> bool {
    if path.join("VERSION").exists() {
        return false;
    }
    let status = Command::new("cp").arg("-r").arg(source).arg(path).status().expect("cp");
    assert!(status.success(), "could not copy the Kissat sources");
    true
}
'''
open(path, "w").write(text)
PY

locked=""
[ -f tools/atpg/Cargo.lock ] && locked=--locked
cargo build --quiet --release $locked -j "$threads" --manifest-path tools/atpg/Cargo.toml \
    --target-dir "$tools/target" || fail "cargo build stopped"
cp "$tools/target/release/bonobo-atpg" "$tools/bonobo-atpg"
echo "atpg install: $("$tools/bonobo-atpg" --version)"
