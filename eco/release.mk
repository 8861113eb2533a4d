# release 1.2.1 from release 1.2's archive: the metal-only stage, the hand-off views, the sign-off
# command through signoff/tmr-eco.toml and the project's checks of the changed layout
.PHONY: signoff-1.2.1 signoff-1.2.1-dev

signoff-1.2.1:
	scripts/eco_signoff_steps.sh

# a trial of the steps that need no routed layout, on make eco-metal-dev's result from the placed
# database, with logs in build/eco-release-dev; it is no release
signoff-1.2.1-dev:
	scripts/eco_signoff_steps.sh --development
