# Verdict line of a check script

import sys
import traceback

from netlist import ReadError


# Run a check and end with its verdict and exit status
# A check that cannot run fails: any error ends as FAIL, never as a pass.
def run(name, check):
    try:
        passed, text = check()
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"{name} FAIL: cannot run: {error}")
        sys.exit(1)
    except SystemExit as stop:
        if stop.code:
            print(f"{name} FAIL: cannot run: wrong arguments")
            sys.exit(1)
        raise
    except Exception:
        traceback.print_exc()
        print(f"{name} FAIL: cannot run: the script stopped on an error")
        sys.exit(1)
    print(f"{name} {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)
