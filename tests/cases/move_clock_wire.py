#!/usr/bin/env python3
# Writes a copy of a DEF with the first point of the first clock net's wiring moved by one M2 pitch
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
nets = text.index('\nNETS ')
clock = text.index('+ USE CLOCK', nets)
start = text.index('- ', text.rindex('\n', nets, clock))
point = text.index('( ', text.index('+ ROUTED', start)) + 2
end = text.index(' )', point)
x, y = text[point:end].split()[:2]
with open(target, 'w') as handle:
    handle.write(text[:point] + f'{int(x) + 18} {y}' + text[end:])
print(f'moved the point ({x} {y}) of {text[start + 2:text.index(" ", start + 2)]} by 18 units')
