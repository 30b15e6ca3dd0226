#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--top', default='glm_mbist_tb')
    args = parser.parse_args()

    kept = []
    skipping = False
    depth = 0
    found = False
    with open(args.source) as stream:
        for line in stream:
            # Top-level scopes are indented by one space, and the simulator adds one for each package.
            if line.startswith(' (INSTANCE '):
                name = line.split()[1]
                skipping = name != args.top
                found = found or not skipping
                depth = 0
            if skipping:
                depth += line.count('(') - line.count(')')
                if depth <= 0:
                    skipping = False
                continue
            kept.append(line)
    if not found:
        print(f'no scope {args.top} in {args.source}')
        return 1
    with open(args.target, 'w') as stream:
        stream.writelines(kept)
    return 0


if __name__ == '__main__':
    sys.exit(main())
