# Command line: check or print a case folder's responses

import argparse
import sys

from model.case_files import Case
from model.tmu_model import ModelError, Sampler


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Run the reference model on case folders.")
    parser.add_argument("folders", nargs="+", help="case folders (tests/cases/NAME)")
    parser.add_argument("--print", action="store_true", dest="print_responses",
                        help="print the model's responses instead of checking responses.hex")
    options = parser.parse_args(arguments)

    failed = 0
    for folder in options.folders:
        try:
            case = Case.read(folder)
            sampler = Sampler(case.memory, case.kept)
            responses = sampler.run(case.requests, case.events)
        except (ModelError, OSError) as error:
            print("%s: ERROR %s" % (folder, error))
            failed += 1
            continue

        if options.print_responses:
            for response in responses:
                print("%016x" % response)
            continue

        # compare with the expected file
        mismatches = [n for n, (a, b) in enumerate(zip(responses, case.responses)) if a != b]
        if len(responses) != len(case.responses):
            print("%s: FAIL model gives %d responses, responses.hex holds %d"
                  % (folder, len(responses), len(case.responses)))
            failed += 1
        elif mismatches:
            first = mismatches[0]
            print("%s: FAIL %d of %d responses differ, first at %d: model %016x, file %016x"
                  % (folder, len(mismatches), len(responses), first, responses[first],
                     case.responses[first]))
            failed += 1
        else:
            print("%s: PASS %d packets, %d responses, %d lines read"
                  % (folder, len(case.requests), len(responses), len(sampler.lines_read)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
