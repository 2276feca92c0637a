import sys

routed, extracted = ({line.split()[0]: float(line.split()[1]) for line in open(path)} for path in sys.argv[1:3])
if not routed or set(routed) != set(extracted):
    sys.exit("hop_loss.py: the two stages time different SI pins")
losses = sorted(routed[pin] - extracted[pin] for pin in routed)
tail = losses[int(0.99 * (len(losses) - 1))]
print(f"SI pins {len(losses)}: loss from global route to extraction mean {sum(losses) / len(losses):.2f} ps, "
      f"1% tail {tail:.2f} ps, worst {losses[-1]:.2f} ps")
print(f"worst SI hold slack: {min(routed.values()):.2f} ps at global route, "
      f"{min(extracted.values()):.2f} ps extracted")
