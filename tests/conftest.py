# Test session settings


# Print the reason of every skipped test, so that a skip never passes unseen
def pytest_configure(config):
    if "s" not in config.option.reportchars and "a" not in config.option.reportchars.lower():
        config.option.reportchars += "s"
