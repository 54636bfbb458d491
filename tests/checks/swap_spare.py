"""Writes a planted fault into an ECO's DEF in place: the spare cell that drives NET, as
the ECO's change report names it, takes another master with the same pins."""
import re
import sys

def_path, report_path, net, master = sys.argv[1:5]
instance = None
for line in open(report_path):
    fields = line.split()
    if len(fields) == 3 and fields[0].startswith("spare_") and fields[2] == net:
        instance = fields[0]
if instance is None:
    sys.exit("swap_spare: no spare cell drives %s in %s" % (net, report_path))

text = open(def_path).read()
pattern = re.compile(r"^(\s*- %s )(\S+)( )" % re.escape(instance), re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit("swap_spare: %s appears %d times among the components of %s" % (instance, len(found), def_path))
old = found[0][1]
if old == master:
    sys.exit("swap_spare: %s is already a %s" % (instance, master))
open(def_path, "w").write(pattern.sub(r"\g<1>%s\g<3>" % master, text))
print("swap_spare: %s (%s, drives %s) is now a %s" % (instance, old, net, master))
