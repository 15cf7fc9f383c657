# ============================================================================
# antenna_strict_deck.py  Kit antenna deck without credit for late diodes
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("deck", help="the kit's antenna.drc")
parser.add_argument("out", help="stricter copy to write")
args = parser.parse_args()

if not os.path.isfile(args.deck):
    sys.exit(f"FAIL: {args.deck} does not exist")
text = open(args.deck).read()

# Edits of the closing notes for ihp-sg13g2. A layer's area counts unless
# the net has a diode at that step, and no net is judged as one with a
# diode. Every edit must hit exactly once, because a kit deck that has moved
# on would otherwise give back the lax check without a word.
deck_dir = os.path.dirname(os.path.abspath(args.deck))
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'"),
]
for pattern, replacement in edits:
    text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
    if count != 1:
        sys.exit(f"FAIL: {pattern} matched {count} times in {args.deck}, expected 1")

with open(args.out, "w") as deck:
    deck.write(text)
print(f"wrote {args.out} from {args.deck}")
