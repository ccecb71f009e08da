import os
import subprocess
import sys
import time

# peak_memory.py OUT COMMAND...: runs COMMAND and writes the peak of its process
# tree's summed resident memory to OUT, sampled every 5 s.


def tree_rss(root):
    children = {}
    rss = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f'/proc/{pid}/stat') as stat:
                parent = int(stat.read().rsplit(')', 1)[1].split()[1])
            with open(f'/proc/{pid}/status') as status:
                kb = next((int(line.split()[1]) for line in status if line.startswith('VmRSS')), 0)
        except (OSError, ValueError, IndexError):
            continue
        children.setdefault(parent, []).append(pid)
        rss[pid] = kb
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack += children.get(pid, [])
    return total


out = sys.argv[1]
process = subprocess.Popen(sys.argv[2:])
peak = 0
while process.poll() is None:
    peak = max(peak, tree_rss(process.pid))
    with open(out, 'w') as result:
        result.write(f'{peak // 1024}\n')
    time.sleep(5)
with open(out, 'w') as result:
    result.write(f'{peak // 1024}\n')
sys.exit(process.returncode)
