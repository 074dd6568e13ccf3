import argparse
import sys
import unittest


class CountingResult(unittest.TextTestResult):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.passed = []
        self.failed = []

    def addSuccess(self, test):
        super().addSuccess(test)
        self.passed.append(test.id())

    def addFailure(self, test, err):
        super().addFailure(test, err)
        self.failed.append(test.id())

    def addError(self, test, err):
        super().addError(test, err)
        self.failed.append(test.id())

    def addSubTest(self, test, subtest, err):
        super().addSubTest(test, subtest, err)
        if err is not None and test.id() not in self.failed:
            self.failed.append(test.id())

    # a skip would hide a check that could not run, so it counts as a failure
    def addSkip(self, test, reason):
        super().addSkip(test, reason)
        self.failed.append(test.id())

    def addUnexpectedSuccess(self, test):
        super().addUnexpectedSuccess(test)
        self.failed.append(test.id())


def main(module):
    parser = argparse.ArgumentParser()
    parser.add_argument("--failed-list", help="write the ids of failed tests here")
    parser.add_argument("--passed-list", help="write the ids of passed tests here")
    parser.add_argument("-v", "--verbose", action="store_true")
    parser.add_argument("names", nargs="*", help="run only these test names")
    arguments = parser.parse_args()

    loader = unittest.TestLoader()
    if arguments.names:
        suite = loader.loadTestsFromNames(arguments.names, module)
    else:
        suite = loader.loadTestsFromModule(module)
    runner = unittest.TextTestRunner(stream=sys.stdout, verbosity=2 if arguments.verbose else 1,
                                     resultclass=CountingResult)
    result = runner.run(suite)

    if arguments.failed_list:
        with open(arguments.failed_list, "w") as out:
            for name in result.failed:
                out.write(name + "\n")
    if arguments.passed_list:
        with open(arguments.passed_list, "w") as out:
            for name in result.passed:
                out.write(name + "\n")
    for name in result.failed:
        print(f"FAILED {name}")
    print(f"{len(result.passed)} passed, {len(result.failed)} failed")
    sys.exit(1 if result.failed or not result.passed else 0)
